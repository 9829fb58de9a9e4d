// Solve latency past its saturation

`timescale 1ps/1ps

module tb_latency;

    localparam int LANES = 2;
    localparam int SLOTS = 2;
    localparam int COLUMNS = 64;
    localparam int ROWS = 4;
    localparam int PASSES = 4;
    localparam int LANE_DELAY = 20;
    localparam int LATENCY_LIMIT = 1023;
    localparam int TIMEOUT_CYCLES = 200_000;

    // Cycles from pass_done to res_valid, one for each solve in turn. They
    // sit on both sides of the point where the latency reaches 1023 and of
    // the point where a 10-bit counter would wrap.
    int solve_cycles[] = '{280, 1018, 1019, 1020, 1021, 1024, 1025, 1026,
                           1027, 1500, 2047, 2048, 2049, 2100, 3100, 4100};

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #450 clk = ~clk;

    logic                  frame_start = 1'b0;
    logic [8:0]            rows_done = '0;
    logic [8:0]            ring_limit_row;
    logic                  rd_valid;
    logic [7:0]            rd_row;
    logic [7:0]            rd_col;
    logic [LANES-1:0]      tag_active;
    logic [1:0]            tag_y;
    logic [1:0]            tag_slot;
    logic                  tag_unit;
    logic                  tag_first;
    logic                  tag_last;
    logic [SLOTS*120-1:0]  slot_params;
    logic                  pass_done = 1'b0;
    logic [1:0]            pass_done_slot = '0;
    logic                  res_valid = 1'b0;
    logic [1:0]            res_slot = '0;
    logic [119:0]          res_params = '0;
    logic                  ps_wr_valid;
    logic                  ps_wr_bank;
    logic [7:0]            ps_wr_row;
    logic [127:0]          ps_wr_data;
    logic                  ps_pr_valid;
    logic                  ps_pr_bank;
    logic [7:0]            ps_pr_row;
    logic                  fit_busy;
    logic                  fit_frame_valid;
    logic                  fit_parity;
    logic [8:0]            rows_retired;
    logic                  event_fallback_row;
    logic                  latency_valid;
    logic [9:0]            latency_cycles;

    mfit_sequencer #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .frame_start       (frame_start),
        .cfg_cols          (9'(COLUMNS)),
        .cfg_rows          (8'(ROWS)),
        .cfg_passes        (3'(PASSES)),
        .cfg_prior         (1'b0),
        .rows_done         (rows_done),
        .ring_limit_row    (ring_limit_row),
        .rd_valid          (rd_valid),
        .rd_row            (rd_row),
        .rd_col            (rd_col),
        .tag_active        (tag_active),
        .tag_y             (tag_y),
        .tag_slot          (tag_slot),
        .tag_unit          (tag_unit),
        .tag_first         (tag_first),
        .tag_last          (tag_last),
        .slot_params       (slot_params),
        .acc_ready         (1'b1),
        .pass_done         (pass_done),
        .pass_done_slot    (pass_done_slot),
        .res_valid         (res_valid),
        .res_slot          (res_slot),
        .res_params        (res_params),
        .res_degenerate    (1'b0),
        .ps_wr_valid       (ps_wr_valid),
        .ps_wr_ready       (1'b1),
        .ps_wr_bank        (ps_wr_bank),
        .ps_wr_row         (ps_wr_row),
        .ps_wr_data        (ps_wr_data),
        .ps_pr_valid       (ps_pr_valid),
        .ps_pr_ready       (1'b1),
        .ps_pr_bank        (ps_pr_bank),
        .ps_pr_row         (ps_pr_row),
        .ps_pr_rvalid      (1'b0),
        .ps_pr_rdata       ('0),
        .fit_busy          (fit_busy),
        .fit_frame_valid   (fit_frame_valid),
        .fit_parity        (fit_parity),
        .rows_retired      (rows_retired),
        .event_fallback_row(event_fallback_row),
        .latency_valid     (latency_valid),
        .latency_cycles    (latency_cycles)
    );

    int cycle = 0;
    int errors = 0;
    int solves = 0;
    int saturated = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endfunction

    // Every step below runs at the falling edge, away from the gated clocks
    // of the sequencer.
    int              pass_end_due [$];
    int              pass_end_slot [$];
    int              done_cycle [SLOTS];
    int              result_due [SLOTS];
    bit              solving [SLOTS];
    logic [119:0]    sent_params [SLOTS];
    int              visible_due [SLOTS];
    int              last_tile_cycle [SLOTS];
    int              next_solve = 0;
    bit              reported;

    function automatic logic [119:0] fresh_params(int index);
        return {8'(index), 112'h5a5a_0f0f_3c3c_a5a5_f0f0_c3c3_9696};
    endfunction

    always @(negedge clk) begin
        cycle++;
        if (cycle > TIMEOUT_CYCLES) begin
            $fatal(1, "tb_latency: timeout after %0d cycles", cycle);
        end

        // Measure the latency from the last tile to the new set at the
        // lanes, and check the report that comes with the new set
        reported = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (cycle == visible_due[slot]) begin
                int latency;
                int want;
                latency = cycle - last_tile_cycle[slot];
                want = (latency > LATENCY_LIMIT) ? LATENCY_LIMIT : latency;
                reported = 1'b1;
                if (slot_params[slot*120 +: 120] !== sent_params[slot]) begin
                    fail($sformatf("slot %0d does not show its new set", slot));
                end
                if (latency_valid !== 1'b1 || int'(latency_cycles) != want) begin
                    fail($sformatf("latency_valid %b latency_cycles %0d, expected %0d", latency_valid,
                                   latency_cycles, want));
                end
                if (want == LATENCY_LIMIT) saturated++;
                $display("tb_latency: slot %0d solve of %0d cycles, latency %0d, reported %0d", slot,
                         cycle - 1 - done_cycle[slot], latency, latency_cycles);
            end
        end
        if (!rst && !reported && latency_valid !== 1'b0) begin
            fail("latency_valid without a result");
        end

        // Act as the accumulator, which adds a pass's last tile two cycles
        // before it raises pass_done
        pass_done = 1'b0;
        if (pass_end_due.size() != 0 && pass_end_due[0] == cycle) begin
            int slot;
            slot = pass_end_slot.pop_front();
            void'(pass_end_due.pop_front());
            pass_done = 1'b1;
            pass_done_slot = 2'(slot);
            done_cycle[slot] = cycle;
            last_tile_cycle[slot] = cycle - 2;
            solving[slot] = 1'b1;
            result_due[slot] = cycle + solve_cycles[next_solve % solve_cycles.size()];
            next_solve++;
        end
        if (!rst && rd_valid && tag_last) begin
            pass_end_due.push_back(cycle + LANE_DELAY);
            pass_end_slot.push_back(int'(tag_slot));
        end

        // Act as the solver, one result a cycle
        res_valid = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (!res_valid && solving[slot] && cycle >= result_due[slot]) begin
                res_valid = 1'b1;
                res_slot = 2'(slot);
                res_params = fresh_params(solves);
                sent_params[slot] = res_params;
                visible_due[slot] = cycle + 1;
                solving[slot] = 1'b0;
                solves++;
            end
        end
    end

    initial begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            visible_due[slot] = -1;
            solving[slot] = 1'b0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        rows_done = 9'(ROWS);
        repeat (2) @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        $display("tb_latency: frame of %0d rows and %0d passes, %0d solves", ROWS, PASSES, ROWS * PASSES);

        wait (fit_frame_valid && !fit_busy && rows_retired == 9'(ROWS));
        repeat (4) @(negedge clk);

        $display("tb_latency: %0d solves, %0d saturated, %0d errors", solves, saturated, errors);
        if (solves != ROWS * PASSES || saturated == 0) begin
            fail("not every solve was seen");
        end
        if (errors == 0) begin
            $display("tb_latency: PASS");
        end else begin
            $display("tb_latency: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
