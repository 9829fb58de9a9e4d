// Bench top with 3 lanes

module sequencer_tb_lanes3;

    sequencer_tb #(
        .LANES(3)
    ) u_bench ();

endmodule
