// Solver stand-in

module stub_solver #(
    parameter int SLOTS = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  int           take_max,
    input  int           latency_min,
    input  int           latency_max,
    input  int           degenerate_percent,
    input  logic         snap_valid,
    input  logic [1:0]   snap_slot,
    output logic         snap_take,
    output logic         res_valid,
    output logic [1:0]   res_slot,
    output logic [119:0] res_params,
    output logic         res_degenerate
);

    longint cycle;
    longint take_due;
    bit     taking;
    longint result_due [SLOTS];
    bit     busy [SLOTS];

    function automatic logic [119:0] random_set();
        logic [119:0] value;
        for (int word = 0; word < 4; word++) begin
            value[word*30 +: 30] = 30'($urandom);
        end
        return value;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            cycle     <= 0;
            taking    <= 1'b0;
            snap_take <= 1'b0;
            res_valid <= 1'b0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                busy[slot] <= 1'b0;
            end
        end else begin
            automatic bit sent = 1'b0;

            cycle     <= cycle + 1;
            snap_take <= 1'b0;
            res_valid <= 1'b0;

            // Take a new snapshot after a random wait
            if (snap_valid && !taking && !snap_take) begin
                automatic int slot = int'(snap_slot);
                automatic int take = 1 + int'($urandom_range(take_max - 1));
                automatic int latency = latency_min + int'($urandom_range(latency_max - latency_min));
                assert (slot < SLOTS && !busy[slot])
                else $error("snapshot for slot %0d, whose context is busy", slot);
                taking           <= 1'b1;
                take_due         <= cycle + take - 1;
                busy[slot]       <= 1'b1;
                result_due[slot] <= cycle + latency - 1;
            end

            if (taking && cycle >= take_due) begin
                snap_take <= 1'b1;
                taking    <= 1'b0;
            end

            // Return one result a cycle, lowest slot first
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (!sent && busy[slot] && cycle >= result_due[slot]) begin
                    sent = 1'b1;
                    busy[slot]     <= 1'b0;
                    res_valid      <= 1'b1;
                    res_slot       <= 2'(slot);
                    res_params     <= random_set();
                    res_degenerate <= int'($urandom_range(99)) < degenerate_percent;
                end
            end
        end
    end

endmodule
