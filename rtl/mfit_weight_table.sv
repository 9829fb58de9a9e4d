// Weight table

module mfit_weight_table #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 wr,
    input  logic [5:0]           wr_index,
    input  logic [12:0]          wr_data,
    input  logic [5:0]           rd_index,
    output logic [12:0]          stg_rdata,
    output logic [12:0]          wrk_rdata,
    input  logic                 copy,
    input  logic [LANES*12-1:0]  lane_index,
    output logic [LANES*26-1:0]  lane_data
);

    localparam logic [12:0] UNITY = 13'd4096;

    // Register the write and the copy, so that every gate enable is a flop.
    // Both move one cycle later, which keeps their order.
    logic [63:0] stage_load;
    logic [12:0] stage_value;
    logic        work_load;
    logic        work_reset;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_load <= '1;
            stage_value <= UNITY;
            work_load <= 1'b1;
            work_reset <= 1'b1;
        end else begin
            stage_load <= wr ? (64'd1 << wr_index) : '0;
            stage_value <= (wr_data > UNITY) ? UNITY : wr_data;
            work_load <= copy;
            work_reset <= 1'b0;
        end
    end

    // Store the staging and working entries
    logic [63:0][12:0] staging;
    logic [63:0][12:0] working;

    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
        logic        stage_clk;
        logic        work_clk;
        logic [12:0] staged;
        logic [12:0] worked;

        mfit_clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (stage_load[entry]),
            .test_enable(scan_en),
            .gated_clk  (stage_clk)
        );

        mfit_clock_gate u_work_gate (
            .clk        (clk),
            .enable     (work_load),
            .test_enable(scan_en),
            .gated_clk  (work_clk)
        );

        always_ff @(posedge stage_clk) staged <= stage_value;

        always_ff @(posedge work_clk) worked <= work_reset ? UNITY : staged;

        assign staging[entry] = staged;
        assign working[entry] = worked;
    end

    // Read back for the registers
    assign stg_rdata = staging[rd_index];
    assign wrk_rdata = working[rd_index];

    // Read for the lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_data[lane*26 +: 13] = working[lane_index[lane*12 +: 6]];
        assign lane_data[lane*26+13 +: 13] = working[lane_index[lane*12+6 +: 6]];
    end

endmodule
