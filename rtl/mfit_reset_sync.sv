// Reset synchronizer

module mfit_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst
);

    logic stage1;
    logic stage2;

    // Synchronize assertion as well as release, so that the domain reset and
    // the port gating driven from it are timed paths from a flop.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst = ~stage2;

endmodule
