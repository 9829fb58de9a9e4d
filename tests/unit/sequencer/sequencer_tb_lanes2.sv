// Bench top with 2 lanes

module sequencer_tb_lanes2;

    sequencer_tb #(
        .LANES(2)
    ) u_bench ();

endmodule
