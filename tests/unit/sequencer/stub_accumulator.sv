// Lane and accumulator stand-in

module stub_accumulator #(
    parameter int DELAY = 20
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       rd_valid,
    input  logic [1:0] tag_slot,
    input  logic       tag_last,
    output logic       pass_done,
    output logic [1:0] pass_done_slot,
    output logic       acc_ready,
    output logic       snap_valid,
    output logic [1:0] snap_slot,
    input  logic       snap_take
);

    logic [DELAY-2:0]      last_pipe;
    logic [DELAY-2:0][1:0] slot_pipe;
    logic                  load;

    // Carry each pass end through the lane latency
    always @(posedge clk) begin
        if (rst) begin
            last_pipe <= '0;
        end else begin
            last_pipe <= {last_pipe[DELAY-3:0], rd_valid & tag_last};
        end
        slot_pipe <= {slot_pipe[DELAY-3:0], tag_slot};
    end

    assign load = last_pipe[DELAY-2];

    // Load the snapshot at the end of the pass; pass_done rises with snap_valid
    always @(posedge clk) begin
        if (rst) begin
            snap_valid <= 1'b0;
            snap_slot  <= '0;
            pass_done  <= 1'b0;
        end else begin
            pass_done <= load;
            if (load) begin
                assert (!snap_valid)
                else $error("snapshot of slot %0d loaded over the unread one of slot %0d",
                            slot_pipe[DELAY-2], snap_slot);
                snap_valid <= 1'b1;
                snap_slot  <= slot_pipe[DELAY-2];
            end else if (snap_take) begin
                snap_valid <= 1'b0;
            end
        end
    end

    assign pass_done_slot = snap_slot;

    assign acc_ready = !snap_valid;

endmodule
