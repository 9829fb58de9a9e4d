// Tile ring

module mfit_ring #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                wr_valid,
    output logic                wr_ready,
    input  logic [7:0]          wr_row,
    input  logic [7:0]          wr_col,
    input  logic [63:0]         wr_data,

    input  logic                rd_valid,
    input  logic [7:0]          rd_row,
    input  logic [7:0]          rd_col,
    output logic [LANES*64-1:0] rd_data
);

    localparam int BANKS = 8;

    // Bank requests
    logic [BANKS-1:0]      read_hit;
    logic [BANKS-1:0][7:0] read_address;
    logic [BANKS-1:0]      write_select;
    logic [7:0]            write_address;

    assign write_address = {wr_row[2:0], wr_col[7:3]};

    // Lane l reads column rd_col + l, so bank b is read by the lane at offset
    // (b - rd_col) mod 8, and its word index steps up when the lane's column
    // has wrapped past a multiple of eight.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
        logic [2:0] lane_offset;
        logic [3:0] column_low;

        assign lane_offset        = 3'(bank) - rd_col[2:0];
        assign column_low         = {1'b0, rd_col[2:0]} + {1'b0, lane_offset};
        assign read_hit[bank]     = rd_valid & (lane_offset < 3'(LANES));
        assign read_address[bank] = {rd_row[2:0], rd_col[7:3] + 5'(column_low[3])};
        assign write_select[bank] = wr_valid & (wr_col[2:0] == 3'(bank)) & ~read_hit[bank];
    end

    // Reads win the bank
    assign wr_ready = ~read_hit[wr_col[2:0]];

    // Macros, each clocked only in the cycles that read or write it. The
    // gate takes the same enable as the macro, so a stopped clock drops
    // only edges that the macro would ignore, and its read data holds.
    logic [BANKS-1:0][63:0] bank_data;
    logic [BANKS-1:0]       bank_enable;
    logic [BANKS-1:0]       bank_clk;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign bank_enable[bank] = read_hit[bank] | write_select[bank];

        mfit_clock_gate u_sram_gate (
            .clk        (clk),
            .enable     (bank_enable[bank]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[bank])
        );

        mfit_sram_256x64 u_sram (
            .clk         (bank_clk[bank]),
            .chip_enable (bank_enable[bank]),
            .write_enable(write_select[bank]),
            .address     (read_hit[bank] ? read_address[bank] : write_address),
            .write_data  (wr_data),
            .read_data   (bank_data[bank])
        );
    end

    // Lane bank selects, one-hot, loaded with each read
    logic                        select_clk;
    logic [LANES-1:0][BANKS-1:0] lane_select;

    mfit_clock_gate u_select_gate (
        .clk        (clk),
        .enable     (rd_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_select[lane] <= rst ? '0 : BANKS'(1) << (rd_col[2:0] + 3'(lane));
        end
    end

    // Read data straight from the macro outputs
    always_comb begin
        rd_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                rd_data[lane*64 +: 64] |= bank_data[bank] & {64{lane_select[lane][bank]}};
            end
        end
    end

endmodule
