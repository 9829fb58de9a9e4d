// Interpolator and parameter store testbench

module tb_interp #(
    parameter int FRAMES = 4,
    parameter int MIN_ROWS = 2,
    parameter int MAX_ROWS = 12,
    parameter int RETIRE_GAP = 0,
    parameter int RETIRE_MIN = 0,
    parameter int READY_PERCENT = 100,
    parameter int BOUNDARY_STALL = 0,
    parameter int CONTENTION = 0,
    parameter int RESET_FRAME = -1,
    parameter int EXTREME_PERCENT = 25,
    parameter int MAX_CYCLES = 2000000,
    parameter int LAG_LIMIT = 0
);

    int unsigned seed;

    // Random numbers (xorshift), the same in every simulator
    longint unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // Clock and design
    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;

    always #450 clk = ~clk;

    logic         fit_frame_valid;
    logic         fit_parity;
    logic [7:0]   cfg_rows;
    logic [8:0]   rows_retired;
    logic         caught_up;
    logic         beats_pending;
    logic         par_valid;
    logic [127:0] par_data;
    logic         par_ready;

    logic         wr_valid;
    logic         wr_ready;
    logic         wr_bank;
    logic [7:0]   wr_row;
    logic [127:0] wr_data;
    logic         pr_valid;
    logic         pr_ready;
    logic         pr_bank;
    logic [7:0]   pr_row;
    logic         pr_rvalid;
    logic [127:0] pr_rdata;
    logic         ir_valid;
    logic         ir_ready;
    logic         ir_bank;
    logic [7:0]   ir_row;
    logic         ir_rvalid;
    logic [127:0] ir_rdata;
    logic         rr_valid;
    logic         rr_ready;
    logic         rr_bank;
    logic [7:0]   rr_row;
    logic         rr_rvalid;
    logic [127:0] rr_rdata;

    mfit_param_store u_store (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_bank  (wr_bank),
        .wr_row   (wr_row),
        .wr_data  (wr_data),
        .pr_valid (pr_valid),
        .pr_ready (pr_ready),
        .pr_bank  (pr_bank),
        .pr_row   (pr_row),
        .pr_rvalid(pr_rvalid),
        .pr_rdata (pr_rdata),
        .ir_valid (ir_valid),
        .ir_ready (ir_ready),
        .ir_bank  (ir_bank),
        .ir_row   (ir_row),
        .ir_rvalid(ir_rvalid),
        .ir_rdata (ir_rdata),
        .rr_valid (rr_valid),
        .rr_ready (rr_ready),
        .rr_bank  (rr_bank),
        .rr_row   (rr_row),
        .rr_rvalid(rr_rvalid),
        .rr_rdata (rr_rdata)
    );

    mfit_interp u_interp (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .fit_frame_valid(fit_frame_valid),
        .fit_parity     (fit_parity),
        .cfg_rows       (cfg_rows),
        .rows_retired   (rows_retired),
        .caught_up      (caught_up),
        .beats_pending  (beats_pending),
        .rd_valid       (ir_valid),
        .rd_ready       (ir_ready),
        .rd_bank        (ir_bank),
        .rd_row         (ir_row),
        .rd_rvalid      (ir_rvalid),
        .rd_rdata       (ir_rdata),
        .par_valid      (par_valid),
        .par_data       (par_data),
        .par_ready      (par_ready)
    );

    // Reference interpolation, written from the formulas of the specification
    function automatic longint round_shift(longint value, int shift);
        longint quotient;
        longint remainder;
        longint half;
        quotient  = value >>> shift;
        remainder = value - (quotient <<< shift);
        half      = longint'(1) <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0])) begin
            quotient = quotient + 1;
        end
        if (quotient > 524287) quotient = 524287;
        if (quotient < -524288) quotient = -524288;
        return quotient;
    endfunction

    function automatic longint field_of(logic [127:0] word, int index);
        logic signed [19:0] value;
        value = word[index * 20 +: 20];
        return longint'(value);
    endfunction

    int saturated_fields;

    function automatic logic [127:0] expected_beat(logic [127:0] rows[$], int r, int p);
        int           count;
        int           q;
        int           k;
        int           neighbour;
        longint       value;
        longint       unclipped;
        logic [127:0] beat;
        count = rows.size();
        q = 2 * p - 15;
        beat = '0;
        for (int f = 0; f < 6; f++) begin
            if (q < 0 && r > 0) begin
                neighbour = r - 1;
                k = 32 + q;
                value = round_shift(field_of(rows[neighbour], f) * (32 - k) + field_of(rows[r], f) * k, 5);
            end else if (q > 0 && r < count - 1) begin
                neighbour = r + 1;
                k = q;
                value = round_shift(field_of(rows[r], f) * (32 - k) + field_of(rows[neighbour], f) * k, 5);
            end else if (f == 0 || f == 3) begin
                unclipped = field_of(rows[r], f) * 8192 + field_of(rows[r], f + 2) * q;
                value = round_shift(unclipped, 13);
                if ((unclipped >>> 13) > 524287 || (unclipped >>> 13) < -524288) begin
                    saturated_fields++;
                end
            end else begin
                value = field_of(rows[r], f);
            end
            beat[f * 20 +: 20] = value[19:0];
        end
        beat[120] = (r == 0 && p == 0);
        beat[121] = (r == count - 1 && p == 15);
        beat[122] = rows[r][120];
        return beat;
    endfunction

    function automatic logic [19:0] random_field();
        int choice;
        choice = random_range(0, 99);
        if (choice < EXTREME_PERCENT / 2) begin
            return random32()[0] ? 20'h7FFFF : 20'h80000;
        end else if (choice < EXTREME_PERCENT) begin
            return random32()[0] ? 20'(524287 - random_range(0, 600)) : 20'(-524288 + random_range(0, 600));
        end else if (choice < 60) begin
            return 20'(random_range(-2000, 2000));
        end else begin
            return random32()[19:0];
        end
    endfunction

    function automatic logic [127:0] random_row();
        logic [127:0] word;
        word = '0;
        for (int f = 0; f < 6; f++) begin
            word[f * 20 +: 20] = random_field();
        end
        word[120] = (random_range(0, 9) == 0);

        // Put the offsets next to a limit and steepen the slope, so that the
        // extension past the first and last row centres saturates
        if (random_range(0, 99) < EXTREME_PERCENT) begin
            for (int f = 0; f < 6; f += 3) begin
                word[f * 20 +: 20]       = random32()[0] ? 20'(524287 - random_range(0, 300))
                                                         : 20'(-524288 + random_range(0, 300));
                word[(f + 2) * 20 +: 20] = random32()[0] ? 20'(random_range(300000, 524287))
                                                         : 20'(-random_range(300000, 524288));
            end
        end
        return word;
    endfunction

    // Bench state
    int           errors;
    int           cycle;
    logic [127:0] expected[$];
    int           row_of_beat[$];
    logic [127:0] frame_rows[$];
    logic [127:0] shadow [2][256];
    int           frames_started;
    int           frame_height;
    int           retire_index;
    int           retire_wait;
    logic         fit_busy;
    int           beats_sent;
    int           beats_total;
    int           stall_left;
    int           reset_left;
    logic         reset_done;
    logic         prev_valid;
    logic         prev_ready;
    logic [127:0] prev_data;
    logic         prev_rst;
    logic         pr_granted;
    logic         rr_granted;
    logic         ir_granted;
    logic         pr_grant_bank;
    logic [7:0]   pr_grant_row;
    logic         rr_grant_bank;
    logic [7:0]   rr_grant_row;
    int           lag_start[$];
    int           lag_max;
    int           end_wait;
    logic         written [2][256];

    task automatic fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic start_frame();
        frame_height = random_range(MIN_ROWS, MAX_ROWS);
        frame_rows.delete();
        for (int r = 0; r < frame_height; r++) begin
            frame_rows.push_back(random_row());
        end
        for (int r = 0; r < frame_height; r++) begin
            for (int p = 0; p < 16; p++) begin
                expected.push_back(expected_beat(frame_rows, r, p));
                row_of_beat.push_back(r);
            end
        end
        beats_total += 16 * frame_height;
        frames_started++;
        fit_parity      <= ~fit_parity;
        fit_frame_valid <= 1'b1;
        cfg_rows        <= 8'(frame_height);
        rows_retired    <= '0;
        fit_busy        = 1'b1;
        retire_index    = 0;
        retire_wait     = random_range(RETIRE_MIN, RETIRE_GAP);
        $display("cycle %0d: frame %0d starts with %0d rows in bank %0d", cycle, frames_started, frame_height,
                 fit_parity ? 0 : 1);
    endtask

    task automatic reset_bench();
        expected.delete();
        row_of_beat.delete();
        lag_start.delete();
        fit_frame_valid <= 1'b0;
        fit_parity      <= 1'b0;
        rows_retired    <= '0;
        cfg_rows        <= 8'd192;
        wr_valid        <= 1'b0;
        pr_valid        <= 1'b0;
        rr_valid        <= 1'b0;
        fit_busy        = 1'b0;
        pr_granted      = 1'b0;
        rr_granted      = 1'b0;
        ir_granted      = 1'b0;
        prev_valid      = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        for (int i = 0; i < 8; i++) void'(random32());
        errors = 0;
        cycle = 0;
        frames_started = 0;
        beats_sent = 0;
        beats_total = 0;
        stall_left = 0;
        reset_left = 0;
        reset_done = 1'b0;
        saturated_fields = 0;
        lag_max = 0;
        end_wait = 0;
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 256; w++) begin
                written[b][w] = 1'b0;
            end
        end
        par_ready = 1'b1;
        wr_bank = 1'b0;
        wr_row = '0;
        pr_bank = 1'b0;
        pr_row = '0;
        rr_bank = 1'b0;
        rr_row = '0;
        reset_bench();
        $display("interp test: seed %0d, %0d frames of %0d to %0d rows, gap %0d, ready %0d%%", seed, FRAMES,
                 MIN_ROWS, MAX_ROWS, RETIRE_GAP, READY_PERCENT);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
    end

    // Everything the bench drives changes right after a rising edge
    always @(posedge clk) begin
        cycle++;

        // Link checks
        if (cycle == 6 && $isunknown({par_valid, ir_valid, caught_up, beats_pending, pr_ready, ir_ready, rr_ready,
                                      pr_rvalid, ir_rvalid, rr_rvalid}))
            fail("control output unknown after reset");
        if (rst && par_valid) fail("par_valid high in reset");
        if (!rst && !prev_rst && prev_valid && !prev_ready) begin
            if (!par_valid) fail("par_valid fell before the transfer");
            if (par_data !== prev_data) fail("par_data changed before the transfer");
        end
        if (par_valid && !beats_pending) fail("par_valid high with beats_pending low");
        if (!rst && par_valid && par_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected beat %h", par_data));
            end else begin
                if (par_data !== expected[0]) begin
                    fail($sformatf("beat %0d (row %0d): got %h expected %h", beats_sent, row_of_beat[0], par_data,
                                   expected[0]));
                end
                if (expected[0][121] && lag_start.size() > 0) begin
                    if (cycle - lag_start[0] > lag_max) lag_max = cycle - lag_start[0];
                    void'(lag_start.pop_front());
                end
                void'(expected.pop_front());
                void'(row_of_beat.pop_front());
            end
            beats_sent++;
        end
        prev_valid = par_valid;
        prev_ready = par_ready;
        prev_data  = par_data;
        prev_rst   = rst;

        // Store arbitration checks
        if (!rst) begin
            if (pr_ready !== !(wr_valid && wr_bank == pr_bank)) fail("pr_ready against priority");
            if (ir_ready !== !((wr_valid && wr_bank == ir_bank) || (pr_valid && pr_bank == ir_bank)))
                fail("ir_ready against priority");
            if (rr_ready !== !((wr_valid && wr_bank == rr_bank) || (pr_valid && pr_bank == rr_bank)
                               || (ir_valid && ir_bank == rr_bank)))
                fail("rr_ready against priority");
            if (pr_rvalid !== pr_granted) fail("pr_rvalid not in the cycle after the grant");
            if (rr_rvalid !== rr_granted) fail("rr_rvalid not in the cycle after the grant");
            if (ir_rvalid !== ir_granted) fail("ir_rvalid not in the cycle after the grant");
            if (pr_granted && written[pr_grant_bank][pr_grant_row]
                && pr_rdata !== shadow[pr_grant_bank][pr_grant_row]) fail("prior read data");
            if (rr_granted && written[rr_grant_bank][rr_grant_row]
                && rr_rdata !== shadow[rr_grant_bank][rr_grant_row]) fail("register read data");
        end
        pr_granted    = !rst && pr_valid && pr_ready;
        rr_granted    = !rst && rr_valid && rr_ready;
        ir_granted    = !rst && ir_valid && ir_ready;
        pr_grant_bank = pr_bank;
        pr_grant_row  = pr_row;
        rr_grant_bank = rr_bank;
        rr_grant_row  = rr_row;

        // Store writes land whatever the reset does next
        if (wr_valid && wr_ready) begin
            shadow[wr_bank][wr_row]  = wr_data;
            written[wr_bank][wr_row] = 1'b1;
        end

        // Core reset in the middle of a frame
        if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) begin
                rst <= 1'b0;
                $display("cycle %0d: reset released", cycle);
            end
        end else if (!rst && !reset_done && RESET_FRAME >= 0 && frames_started == RESET_FRAME + 1
                     && retire_index > frame_height / 2) begin
            $display("cycle %0d: reset in frame %0d with %0d beats outstanding", cycle, frames_started,
                     expected.size());
            rst <= 1'b1;
            reset_left = 4;
            reset_done = 1'b1;
            beats_total -= expected.size();
            reset_bench();
        end else if (!rst) begin

            // Sequencer: write a row, count it retired, then start the next frame
            if (wr_valid && wr_ready) begin
                wr_valid     <= 1'b0;
                rows_retired <= 9'(wr_row) + 9'd1;
                if (int'(wr_row) == frame_height - 1) begin
                    fit_busy = 1'b0;
                    lag_start.push_back(cycle);
                end
            end
            if (fit_busy && !wr_valid && retire_index < frame_height) begin
                if (retire_wait > 0) begin
                    retire_wait--;
                end else begin
                    wr_valid <= 1'b1;
                    wr_bank  <= fit_parity;
                    wr_row   <= 8'(retire_index);
                    wr_data  <= frame_rows[retire_index];
                    retire_index++;
                    retire_wait = random_range(RETIRE_MIN, RETIRE_GAP);
                end
            end else if (!fit_busy && !wr_valid && caught_up && frames_started < FRAMES) begin
                start_frame();
                if (BOUNDARY_STALL > 0) begin
                    stall_left = BOUNDARY_STALL;
                end
            end

            // Other requesters of the store
            if (pr_valid && pr_ready) pr_valid <= 1'b0;
            if (rr_valid && rr_ready) rr_valid <= 1'b0;
            if (CONTENTION > 0) begin
                if ((!pr_valid || pr_ready) && random_range(0, 99) < CONTENTION) begin
                    pr_valid <= 1'b1;
                    pr_bank  <= random32()[0];
                    pr_row   <= 8'(random_range(0, 7));
                end
                if ((!rr_valid || rr_ready) && random_range(0, 99) < CONTENTION) begin
                    rr_valid <= 1'b1;
                    rr_bank  <= random32()[0];
                    rr_row   <= 8'(random_range(0, 7));
                end
            end
        end

        // Warper
        if (stall_left > 0) begin
            stall_left--;
            par_ready <= 1'b0;
        end else begin
            par_ready <= (random_range(0, 99) < READY_PERCENT);
        end

        // End of test, after a quiet spell in which no stray beat may appear
        if (!rst && frames_started == FRAMES && !fit_busy && expected.size() == 0) begin
            end_wait++;
        end else begin
            end_wait = 0;
        end
        if (end_wait == 40) begin
            if (beats_pending) fail("beats_pending still high at the end");
            if (!caught_up) fail("caught_up low at the end");
            if (beats_sent != beats_total) fail($sformatf("%0d beats sent, %0d expected", beats_sent, beats_total));
            if (LAG_LIMIT > 0 && lag_max > LAG_LIMIT) begin
                fail($sformatf("last beat %0d cycles after the last row retired, limit %0d", lag_max, LAG_LIMIT));
            end
            $display("%0d beats checked, %0d saturated fields, last beat at most %0d cycles after the last row, %0d cycles",
                     beats_sent, saturated_fields, lag_max, cycle);
            if (errors == 0) begin
                $display("PASS");
            end else begin
                $display("FAIL: %0d errors", errors);
                $error("interp test failed");
            end
            $finish;
        end
        if (cycle > MAX_CYCLES) begin
            fail($sformatf("timeout with %0d beats outstanding, frame %0d, retired %0d", expected.size(),
                           frames_started, retire_index));
            $display("FAIL: %0d errors", errors);
            $error("interp test timed out");
            $finish;
        end
    end

endmodule
