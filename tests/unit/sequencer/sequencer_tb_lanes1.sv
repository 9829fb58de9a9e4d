// Bench top with 1 lane

module sequencer_tb_lanes1;

    sequencer_tb #(
        .LANES(1)
    ) u_bench ();

endmodule
