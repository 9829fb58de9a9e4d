// Product accumulator

module mfit_accumulator #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic [1:0]            in_slot,
    input  logic [LANES-1:0]      in_use,
    input  logic [LANES*1116-1:0] in_products,
    output logic                  snap_valid,
    output logic [1:0]            snap_slot,
    output logic [27*56-1:0]      snap_sums,
    input  logic                  snap_take,
    output logic                  acc_ready,
    output logic                  pass_done,
    output logic [1:0]            pass_done_slot
);

    localparam int PRODUCT_BITS = 1116;
    localparam int GROWTH = $clog2(LANES);
    localparam int MATRIX_BITS = 40 + GROWTH;
    localparam int RIGHT_BITS = 46 + GROWTH;
    localparam int PRESUM_BITS = 21 * MATRIX_BITS + 6 * RIGHT_BITS;

    // Add the products of the lanes that use them
    logic [20:0][MATRIX_BITS-1:0] matrix_presum_next;
    logic [5:0][RIGHT_BITS-1:0]   right_presum_next;

    always_comb begin
        matrix_presum_next = '0;
        right_presum_next = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int k = 0; k < 21; k++) begin
                if (in_use[lane]) begin
                    matrix_presum_next[k] = matrix_presum_next[k]
                        + MATRIX_BITS'($signed(in_products[lane*PRODUCT_BITS + k*40 +: 40]));
                end
            end
            for (int k = 0; k < 6; k++) begin
                if (in_use[lane]) begin
                    right_presum_next[k] = right_presum_next[k]
                        + RIGHT_BITS'($signed(in_products[lane*PRODUCT_BITS + 840 + k*46 +: 46]));
                end
            end
        end
    end

    logic [20:0][MATRIX_BITS-1:0] matrix_presum;
    logic [5:0][RIGHT_BITS-1:0]   right_presum;
    logic [1:0]                   presum_slot;

    mfit_acc_register #(.WIDTH(PRESUM_BITS + 2)) u_presum (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (in_valid),
        .d      ({matrix_presum_next, right_presum_next, in_slot}),
        .q      ({matrix_presum, right_presum, presum_slot})
    );

    // Track the pass
    logic       clear;
    logic       accumulate;
    logic       ending;
    logic       load;
    logic [1:0] load_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            clear <= 1'b0;
            accumulate <= 1'b0;
            ending <= 1'b0;
            load <= 1'b0;
            snap_valid <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            clear <= in_valid & in_first;
            accumulate <= in_valid & (in_first | (|in_use));
            ending <= in_valid & in_last;
            load <= ending;
            snap_valid <= load | (snap_valid & ~snap_take);
            pass_done <= load;
        end
    end

    always_ff @(posedge clk) load_slot <= presum_slot;

    // Accumulate in one cycle, with one 56-bit adder and the clear select
    logic [26:0][55:0] sums;
    logic [26:0][55:0] sums_next;
    logic              sums_clk;

    mfit_clock_gate u_sums_gate (
        .clk        (clk),
        .enable     (accumulate),
        .test_enable(scan_en),
        .gated_clk  (sums_clk)
    );

    always_comb begin
        for (int k = 0; k < 21; k++) begin
            sums_next[k] = (clear ? 56'd0 : sums[k]) + 56'($signed(matrix_presum[k]));
        end
        for (int k = 0; k < 6; k++) begin
            sums_next[21+k] = (clear ? 56'd0 : sums[21+k]) + 56'($signed(right_presum[k]));
        end
    end

    always_ff @(posedge sums_clk) sums <= sums_next;

    // Load the snapshot for the solver
    mfit_acc_register #(.WIDTH(27*56 + 2)) u_snapshot (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (load),
        .d      ({sums, load_slot}),
        .q      ({snap_sums, snap_slot})
    );

    assign acc_ready = ~snap_valid;
    assign pass_done_slot = snap_slot;

    // Check that only the first tile of the next pass enters the loop in the
    // cycle the snapshot is loaded, because any other tile would overlap passes.
    pass_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0) load & accumulate |-> clear);

    // Check that the solver has taken the snapshot before the next one loads
    snapshot_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0) load |-> ~snap_valid);

endmodule
