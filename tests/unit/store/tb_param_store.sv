// Parameter store testbench

module tb_param_store #(
    parameter int CYCLES = 20000,
    parameter int GAP_MAX = 300,
    parameter int HOLD_MAX = 64,
    parameter int REQUEST_PERCENT = 40,
    parameter int MAX_CYCLES = 200000
);

    localparam int BANKS = 2;
    localparam int ROWS = 256;
    localparam int REQUESTERS = 4;

    // Requesters in priority order
    localparam int WRITER = 0;
    localparam int PRIOR = 1;
    localparam int INTERP = 2;
    localparam int REGISTER = 3;

    localparam string REQUESTER_NAMES [REQUESTERS] = '{"write", "prior read", "interpolator read", "register read"};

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

    logic                   valid [REQUESTERS];
    logic                   bank [REQUESTERS];
    logic [7:0]             row [REQUESTERS];
    logic [127:0]           wr_data;
    logic [REQUESTERS-1:0]  ready;
    logic [REQUESTERS-1:1]  rvalid;
    logic [127:0]           rdata [1:REQUESTERS-1];

    mfit_param_store u_store (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .wr_valid (valid[WRITER]),
        .wr_ready (ready[WRITER]),
        .wr_bank  (bank[WRITER]),
        .wr_row   (row[WRITER]),
        .wr_data  (wr_data),
        .pr_valid (valid[PRIOR]),
        .pr_ready (ready[PRIOR]),
        .pr_bank  (bank[PRIOR]),
        .pr_row   (row[PRIOR]),
        .pr_rvalid(rvalid[PRIOR]),
        .pr_rdata (rdata[PRIOR]),
        .ir_valid (valid[INTERP]),
        .ir_ready (ready[INTERP]),
        .ir_bank  (bank[INTERP]),
        .ir_row   (row[INTERP]),
        .ir_rvalid(rvalid[INTERP]),
        .ir_rdata (rdata[INTERP]),
        .rr_valid (valid[REGISTER]),
        .rr_ready (ready[REGISTER]),
        .rr_bank  (bank[REGISTER]),
        .rr_row   (row[REGISTER]),
        .rr_rvalid(rvalid[REGISTER]),
        .rr_rdata (rdata[REGISTER])
    );

    // Count the edges of each macro clock and watch each macro output
    int unsigned  gated_edges [BANKS];
    logic [127:0] bank_output [BANKS];

    for (genvar index = 0; index < BANKS; index++) begin : g_tap
        int unsigned edges = 0;

        always @(posedge u_store.g_bank[index].u_sram.clk) begin
            edges++;
        end

        assign gated_edges[index] = edges;
        assign bank_output[index] = u_store.g_bank[index].u_sram.read_data;
    end

    // Store model by bank and row
    logic [127:0] memory [BANKS][ROWS];
    logic         known [BANKS][ROWS];
    logic         unread [BANKS][ROWS];

    // Failures by check, the first few of each printed
    typedef enum int {READ_DATA, READY, HOLD, BANK_HOLD, GATED_CLOCK, COVERAGE} check_t;

    localparam int CHECKS = 6;
    localparam string CHECK_NAMES [CHECKS] = '{"read data", "ready and rvalid", "rdata hold", "macro output hold",
                                               "gated clock", "read back and coverage"};

    int errors;
    int check_errors [CHECKS];
    int cycle;

    task automatic fail(check_t check, string message);
        errors++;
        check_errors[check]++;
        if (check_errors[check] <= 5) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Bench state
    int traffic_cycles;
    int write_serial;
    int first_after;
    int last_write_bank;
    int last_write_row;
    int hot_bank;
    int hot_row;

    // What the design saw at the last rising edge
    int                    edges_sampled;
    logic [BANKS-1:0]      expect_enabled;
    logic [BANKS-1:0]      expect_clocked;
    logic                  scan_at_edge;
    logic [REQUESTERS-1:0] taken;
    logic [REQUESTERS-1:0] expect_rvalid;
    logic [REQUESTERS-1:0] read_check;
    logic [127:0]          read_expected [REQUESTERS];
    int                    read_bank [REQUESTERS];
    int                    read_row [REQUESTERS];
    int                    read_tag;

    // Hold tracking
    logic [BANKS-1:0]      bank_hold_valid;
    logic [127:0]          bank_hold_word [BANKS];
    int                    bank_hold_age [BANKS];
    logic [REQUESTERS-1:0] output_hold_valid;
    logic [127:0]          output_hold_word [REQUESTERS];
    int                    output_hold_bank [REQUESTERS];
    int unsigned           edges_seen [BANKS];

    // Counters
    int grants [REQUESTERS];
    int wait_cycles [REQUESTERS];
    int longest_wait [REQUESTERS];
    int held_off [REQUESTERS];
    int writes_in_reset;
    int writes_after_gap;
    int writes_after_reset;
    int reads_after_gap;
    int reads_after_reset;
    int read_backs;
    int overwritten_unread;
    int words_checked;
    int reads_unknown;
    int contended_cycles;
    int four_way_cycles;
    int gaps;
    int resets;
    int hold_episodes;
    int hold_idle_episodes;
    int hold_busy_episodes;
    int hold_stopped_cycles;
    int hold_longest;
    int bank_hold_checks;
    int output_hold_checks;
    int scan_cycles;
    int clocked_cycles [BANKS];
    int stopped_cycles [BANKS];

    // Sample the requests at each rising edge
    always @(posedge clk) begin
        logic [REQUESTERS-1:0] ready_expected;
        int                    count [BANKS];

        edges_sampled++;

        // A request waits for every valid request of higher priority to its bank
        expect_enabled = '0;
        count          = '{0, 0};
        for (int i = 0; i < REQUESTERS; i++) begin
            ready_expected[i] = 1'b1;
            for (int j = 0; j < i; j++) begin
                if (valid[j] && bank[j] == bank[i]) ready_expected[i] = 1'b0;
            end
            if (valid[i]) begin
                if (ready[i] !== ready_expected[i]) begin
                    fail(READY, $sformatf("%s ready %b to bank %0d, expected %b", REQUESTER_NAMES[i], ready[i],
                                          bank[i], ready_expected[i]));
                end
                expect_enabled[bank[i]] = 1'b1;
                count[bank[i]]++;
                if (!ready_expected[i]) held_off[i]++;
            end
        end
        for (int b = 0; b < BANKS; b++) begin
            if (count[b] > 1) contended_cycles++;
            if (count[b] == REQUESTERS) four_way_cycles++;
        end
        expect_clocked = scan_en ? '1 : expect_enabled;
        scan_at_edge   = scan_en;
        if (scan_en) scan_cycles++;

        // Note the grants and the words the reads must return
        read_tag = first_after;
        for (int i = 0; i < REQUESTERS; i++) begin
            taken[i] = valid[i] && ready[i];
            if (valid[i] && !taken[i]) begin
                wait_cycles[i]++;
                if (wait_cycles[i] > longest_wait[i]) longest_wait[i] = wait_cycles[i];
            end
            if (taken[i]) begin
                wait_cycles[i] = 0;
                grants[i]++;
            end
            read_bank[i]  = int'(bank[i]);
            read_row[i]   = int'(row[i]);
            read_check[i] = 1'b0;
            if (i != WRITER) begin
                expect_rvalid[i] = taken[i] && !rst;
                if (taken[i] && known[bank[i]][row[i]]) begin
                    read_check[i]    = 1'b1;
                    read_expected[i] = memory[bank[i]][row[i]];
                end else if (taken[i]) begin
                    reads_unknown++;
                end
            end
        end

        // Store an accepted write
        if (taken[WRITER]) begin
            if (unread[bank[WRITER]][row[WRITER]]) overwritten_unread++;
            memory[bank[WRITER]][row[WRITER]] = wr_data;
            known[bank[WRITER]][row[WRITER]]  = 1'b1;
            unread[bank[WRITER]][row[WRITER]] = 1'b1;
            if (rst) writes_in_reset++;
            if (first_after == 1) writes_after_gap++;
            if (first_after == 2) writes_after_reset++;
            last_write_bank = int'(bank[WRITER]);
            last_write_row  = int'(row[WRITER]);
        end

        // A held output follows its bank input and the macro behind it
        for (int i = 1; i < REQUESTERS; i++) begin
            if (output_hold_valid[i] && (taken[i] || int'(bank[i]) != output_hold_bank[i]
                                         || expect_enabled[output_hold_bank[i]])) begin
                output_hold_valid[i] = 1'b0;
            end
        end
    end

    // Check the outputs between rising edges
    always @(negedge clk) begin
        int unsigned delta;

        if (edges_sampled > 0) begin

            // Read data, the cycle after the grant
            for (int i = 1; i < REQUESTERS; i++) begin
                if (rvalid[i] !== expect_rvalid[i]) begin
                    fail(READY, $sformatf("%s rvalid %b, expected %b", REQUESTER_NAMES[i], rvalid[i],
                                          expect_rvalid[i]));
                end
                if (read_check[i]) begin
                    output_hold_valid[i] = 1'b0;
                    if (rdata[i] !== read_expected[i]) begin
                        fail(READ_DATA, $sformatf("%s of bank %0d row %0d: got %h, expected %h", REQUESTER_NAMES[i],
                                                  read_bank[i], read_row[i], rdata[i], read_expected[i]));
                    end else begin
                        output_hold_valid[i] = 1'b1;
                        output_hold_word[i]  = read_expected[i];
                        output_hold_bank[i]  = read_bank[i];
                        words_checked++;
                        if (read_tag == 1) reads_after_gap++;
                        if (read_tag == 2) reads_after_reset++;
                        if (unread[read_bank[i]][read_row[i]]) begin
                            unread[read_bank[i]][read_row[i]] = 1'b0;
                            read_backs++;
                        end
                    end
                end else if (output_hold_valid[i]) begin
                    if (rdata[i] !== output_hold_word[i]) begin
                        fail(HOLD, $sformatf("%s data changed with its bank's clock stopped: got %h, held %h",
                                             REQUESTER_NAMES[i], rdata[i], output_hold_word[i]));
                        output_hold_valid[i] = 1'b0;
                    end else begin
                        output_hold_checks++;
                    end
                end
            end

            // Each macro clock pulses exactly at the edges that access its macro
            for (int b = 0; b < BANKS; b++) begin
                delta = gated_edges[b] - edges_seen[b];
                edges_seen[b] = gated_edges[b];
                if (delta != (expect_clocked[b] ? 1 : 0)) begin
                    fail(GATED_CLOCK, $sformatf("bank %0d: %0d gated clock edges in the cycle, expected %0d %s",
                                                b, delta, expect_clocked[b] ? 1 : 0,
                                                $sformatf("(enable %b, scan_en %b)", expect_enabled[b],
                                                          scan_at_edge)));
                end
                if (expect_clocked[b]) begin
                    clocked_cycles[b]++;
                end else begin
                    stopped_cycles[b]++;
                end
            end

            // A macro output holds from one access of its bank to the next
            for (int b = 0; b < BANKS; b++) begin
                if (expect_enabled[b]) begin
                    bank_hold_valid[b] = 1'b1;
                    bank_hold_word[b]  = bank_output[b];
                    bank_hold_age[b]   = 0;
                end else if (bank_hold_valid[b]) begin
                    bank_hold_age[b]++;
                    if (bank_output[b] !== bank_hold_word[b]) begin
                        fail(BANK_HOLD, $sformatf("bank %0d output changed with its clock stopped, %0d cycles %s",
                                                  b, bank_hold_age[b],
                                                  $sformatf("after its access: got %h, held %h", bank_output[b],
                                                            bank_hold_word[b])));
                        bank_hold_word[b] = bank_output[b];
                    end else begin
                        bank_hold_checks++;
                    end
                end
            end
        end

        if (cycle > MAX_CYCLES) begin
            fail(COVERAGE, "timeout");
            finish_test();
        end
    end

    // Stimulus tasks
    function automatic int pick_bank();
        if (random_range(0, 99) < 70) return hot_bank;
        return random_range(0, 1);
    endfunction

    function automatic int pick_row();
        if (random_range(0, 99) < 60) return (hot_row + random_range(0, 15)) % ROWS;
        return random_range(0, ROWS - 1);
    endfunction

    function automatic logic idle();
        for (int i = 0; i < REQUESTERS; i++) begin
            if (valid[i]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Wait for the falling edge, drop granted requests and scramble idle rows
    task automatic step();
        @(negedge clk);
        cycle++;
        traffic_cycles++;
        first_after = 0;
        for (int i = 0; i < REQUESTERS; i++) begin
            if (valid[i] && taken[i]) valid[i] = 1'b0;
            if (!valid[i]) row[i] = random32()[7:0];
        end
        if (!valid[WRITER]) wr_data = {random32(), random32(), random32(), random32()};
    endtask

    // Offer a request, which stays until it is granted
    task automatic offer(int requester, int to_bank, int to_row);
        valid[requester] = 1'b1;
        bank[requester]  = to_bank[0];
        row[requester]   = 8'(to_row);
        if (requester == WRITER) begin
            write_serial++;
            wr_data = {16'(write_serial), 16'(random32()), random32(), random32(), random32()};
        end
    endtask

    task automatic drain();
        while (!idle()) step();
    endtask

    // Request from every idle requester now and then, mostly on one bank
    task automatic random_traffic(int length);
        hot_bank = random_range(0, 1);
        hot_row  = random_range(0, ROWS - 1);
        repeat (length) begin
            step();
            for (int i = 0; i < REQUESTERS; i++) begin
                if (!valid[i] && random_range(0, 99) < REQUEST_PERCENT) offer(i, pick_bank(), pick_row());
            end
        end
    endtask

    // Write every word once, with reads in between
    task automatic fill();
        int next;
        next = 0;
        while (next < BANKS * ROWS || !idle()) begin
            step();
            if (!valid[WRITER] && next < BANKS * ROWS) begin
                offer(WRITER, next % BANKS, next / BANKS);
                next++;
            end
            for (int i = 1; i < REQUESTERS; i++) begin
                if (!valid[i] && random_range(0, 99) < 30) offer(i, random_range(0, 1), random_range(0, ROWS - 1));
            end
        end
    endtask

    // A burst of requests on one bank in a single cycle, then a read of the write
    task automatic burst(int tag);
        int burst_bank;
        int write_row;
        int reader;
        logic wrote;

        burst_bank = random_range(0, 1);
        write_row  = random_range(0, ROWS - 1);
        wrote      = 1'b0;
        first_after = tag;
        for (int i = 0; i < REQUESTERS; i++) begin
            if (!valid[i] && random_range(0, 99) < 75) begin
                if (i == WRITER) begin
                    offer(i, burst_bank, write_row);
                    wrote = 1'b1;
                end else if (random_range(0, 1) == 1) begin
                    offer(i, last_write_bank, last_write_row);
                end else begin
                    offer(i, random_range(0, 99) < 80 ? burst_bank : 1 - burst_bank, random_range(0, ROWS - 1));
                end
            end
        end
        if (idle()) offer(random_range(0, REQUESTERS - 1), burst_bank, write_row);
        drain();
        if (wrote) begin
            reader = random_range(1, REQUESTERS - 1);
            step();
            offer(reader, burst_bank, write_row);
        end
    endtask

    // Idle, then access in the first cycle
    task automatic idle_gap();
        drain();
        repeat (random_range(20, GAP_MAX)) step();
        step();
        gaps++;
        burst(1);
    endtask

    // Read, then leave that bank alone for a while
    task automatic hold_episode();
        int           reader;
        int           held_bank;
        int           held_row;
        int           length;
        logic         busy;
        logic [127:0] word;

        drain();
        step();
        reader    = random_range(0, 99) < 60 ? INTERP : (random_range(0, 1) == 1 ? PRIOR : REGISTER);
        held_bank = random_range(0, 1);
        held_row  = random_range(0, ROWS - 1);
        offer(reader, held_bank, held_row);
        length = random_range(1, HOLD_MAX);
        busy   = random_range(0, 1) == 1;
        step();
        word = memory[held_bank][held_row];

        for (int i = 0; i < length; i++) begin
            if (busy) begin
                for (int j = 0; j < REQUESTERS; j++) begin
                    if (j != reader && !valid[j] && random_range(0, 99) < 50) offer(j, 1 - held_bank, pick_row());
                end
            end
            step();
        end

        // The bank and the reader's output must still show the word
        if (bank_output[held_bank] !== word) begin
            fail(BANK_HOLD, $sformatf("bank %0d lost the word read %0d cycles before: got %h, read %h", held_bank,
                                      length, bank_output[held_bank], word));
        end
        if (rdata[reader] !== word) begin
            fail(HOLD, $sformatf("%s lost the word read %0d cycles before: got %h, read %h", REQUESTER_NAMES[reader],
                                 length, rdata[reader], word));
        end
        hold_episodes++;
        if (busy) begin
            hold_busy_episodes++;
        end else begin
            hold_idle_episodes++;
        end
        hold_stopped_cycles += length;
        if (length > hold_longest) hold_longest = length;
    endtask

    // Reset, with writes in some resets, and a burst in the first cycle after
    task automatic reset_episode();
        int   length;
        logic write_in_reset;

        drain();
        step();
        rst = 1'b1;
        resets++;
        length         = random_range(4, 8);
        write_in_reset = random_range(0, 1) == 1;
        for (int i = 0; i < length; i++) begin
            step();
            if (write_in_reset && !valid[WRITER] && random_range(0, 1) == 1) offer(WRITER, pick_bank(), pick_row());
        end
        while (!idle()) step();
        rst = 1'b0;
        burst(2);
    endtask

    task automatic scan_episode(int length);
        step();
        scan_en = 1'b1;
        random_traffic(length);
        step();
        scan_en = 1'b0;
    endtask

    // Read every word back after an idle spell
    task automatic sweep();
        int next;
        drain();
        repeat (random_range(20, GAP_MAX)) step();
        next = 0;
        while (next < BANKS * ROWS || !idle()) begin
            step();
            for (int i = 1; i < REQUESTERS; i++) begin
                if (!valid[i] && next < BANKS * ROWS) begin
                    offer(i, next % BANKS, next / BANKS);
                    next++;
                end
            end
        end
        repeat (4) step();
    endtask

    task automatic finish_test();
        int unread_words;
        int pending;

        unread_words = 0;
        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < ROWS; r++) begin
                if (unread[b][r]) unread_words++;
            end
        end
        pending = 0;
        for (int i = 0; i < REQUESTERS; i++) begin
            if (valid[i]) pending++;
        end

        for (int i = 0; i < REQUESTERS; i++) begin
            $display("%s: %0d granted, %0d cycles held off, longest wait %0d cycles", REQUESTER_NAMES[i], grants[i],
                     held_off[i], longest_wait[i]);
        end
        $display("contention: %0d bank cycles with two or more requests, %0d with all four", contended_cycles,
                 four_way_cycles);
        $display("writes: %0d in the first cycle after an idle gap, %0d after reset, %0d in reset", writes_after_gap,
                 writes_after_reset, writes_in_reset);
        $display("reads: %0d words checked, %0d in the first cycle after an idle gap, %0d after reset",
                 words_checked, reads_after_gap, reads_after_reset);
        $display("reads of words never written, not checked: %0d", reads_unknown);
        $display("read back: %0d of %0d accepted writes, %0d overwritten before a read, %0d never read", read_backs,
                 grants[WRITER], overwritten_unread, unread_words);
        $display("hold: %0d episodes (%0d idle, %0d with the other bank busy), %0d stopped cycles, longest %0d",
                 hold_episodes, hold_idle_episodes, hold_busy_episodes, hold_stopped_cycles, hold_longest);
        $display("hold checks with the clock stopped: %0d on macro outputs, %0d on read outputs", bank_hold_checks,
                 output_hold_checks);
        for (int b = 0; b < BANKS; b++) begin
            $display("bank %0d: %0d gated clock edges, %0d cycles clocked, %0d stopped", b, gated_edges[b],
                     clocked_cycles[b], stopped_cycles[b]);
        end
        $display("%0d idle gaps, %0d resets, %0d cycles with scan_en high, %0d cycles", gaps, resets, scan_cycles,
                 cycle);

        // A check that did not run counts as a failure
        if (pending > 0) fail(COVERAGE, $sformatf("%0d requests never granted", pending));
        if (unread_words > 0) fail(COVERAGE, $sformatf("%0d written words never read back", unread_words));
        if (read_backs + overwritten_unread + unread_words != grants[WRITER]) begin
            fail(COVERAGE, "write count does not add up");
        end
        if (writes_after_gap == 0 || reads_after_gap == 0) begin
            fail(COVERAGE, "no access in the first cycle after an idle gap");
        end
        if (writes_after_reset == 0 || reads_after_reset == 0) begin
            fail(COVERAGE, "no access in the first cycle after reset");
        end
        if (hold_idle_episodes == 0 || hold_busy_episodes == 0) fail(COVERAGE, "hold episodes not covered");
        if (four_way_cycles == 0) fail(COVERAGE, "no cycle with all four requests on one bank");
        if (scan_cycles == 0) fail(COVERAGE, "no cycle with scan_en high");

        for (int check = 0; check < CHECKS; check++) begin
            $display("check %s: %0d errors", CHECK_NAMES[check], check_errors[check]);
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("parameter store test failed");
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        for (int i = 0; i < 8; i++) void'(random32());
        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < ROWS; r++) begin
                known[b][r]  = 1'b0;
                unread[b][r] = 1'b0;
            end
            edges_seen[b]     = 0;
            clocked_cycles[b] = 0;
            stopped_cycles[b] = 0;
            bank_hold_age[b]  = 0;
        end
        for (int i = 0; i < REQUESTERS; i++) begin
            valid[i]        = 1'b0;
            bank[i]         = 1'b0;
            row[i]          = '0;
            grants[i]       = 0;
            wait_cycles[i]  = 0;
            longest_wait[i] = 0;
            held_off[i]     = 0;
        end
        for (int check = 0; check < CHECKS; check++) check_errors[check] = 0;
        wr_data           = '0;
        bank_hold_valid   = '0;
        output_hold_valid = '0;
        read_check        = '0;
        taken             = '0;
        expect_rvalid     = '0;
        expect_enabled    = '0;
        expect_clocked    = '0;
        {errors, cycle, traffic_cycles, write_serial, first_after, edges_sampled} = '0;
        {writes_in_reset, writes_after_gap, writes_after_reset, reads_after_gap, reads_after_reset} = '0;
        {read_backs, overwritten_unread, words_checked, reads_unknown, contended_cycles, four_way_cycles} = '0;
        {gaps, resets, scan_cycles, bank_hold_checks, output_hold_checks} = '0;
        {hold_episodes, hold_idle_episodes, hold_busy_episodes, hold_stopped_cycles, hold_longest} = '0;
        {last_write_bank, last_write_row, hot_bank, hot_row} = '0;
        $display("parameter store test: seed %0d, %0d traffic cycles, requests at %0d%%, gaps up to %0d, %s", seed,
                 CYCLES, REQUEST_PERCENT, GAP_MAX, $sformatf("holds up to %0d", HOLD_MAX));

        repeat (4) step();
        rst = 1'b0;

        // Fill the store, then mix traffic, gaps, holds, resets and scan
        fill();
        $display("cycle %0d: store filled, %0d words checked so far", cycle, words_checked);
        traffic_cycles = 0;
        while (traffic_cycles < CYCLES) begin
            case (random_range(0, 9))
                0, 1, 2: random_traffic(random_range(20, 200));
                3, 4:    idle_gap();
                5, 6, 9: hold_episode();
                7:       reset_episode();
                default: scan_episode(random_range(10, 100));
            endcase
        end
        $display("cycle %0d: traffic done, sweeping", cycle);
        sweep();
        finish_test();
    end

endmodule
