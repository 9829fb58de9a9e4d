// Tile ring testbench

module tb_ring #(
    parameter int LANES = 2,
    parameter int CYCLES = 20000,
    parameter int GAP_MAX = 300,
    parameter int HOLD_MAX = 64,
    parameter int MAX_CYCLES = 100000
);

    localparam int BANKS = 8;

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

    logic                wr_valid = 1'b0;
    logic                wr_ready;
    logic [7:0]          wr_row = '0;
    logic [7:0]          wr_col = '0;
    logic [63:0]         wr_data = '0;
    logic                rd_valid = 1'b0;
    logic [7:0]          rd_row = '0;
    logic [7:0]          rd_col = '0;
    logic [LANES*64-1:0] rd_data;

    mfit_ring #(
        .LANES(LANES)
    ) u_ring (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_row  (wr_row),
        .wr_col  (wr_col),
        .wr_data (wr_data),
        .rd_valid(rd_valid),
        .rd_row  (rd_row),
        .rd_col  (rd_col),
        .rd_data (rd_data)
    );

    // Count the edges of each macro clock and watch each macro output
    int unsigned gated_edges [BANKS];
    logic [63:0] bank_output [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
        int unsigned edges = 0;

        always @(posedge u_ring.g_bank[bank].u_sram.clk) begin
            edges++;
        end

        assign gated_edges[bank] = edges;
        assign bank_output[bank] = u_ring.g_bank[bank].u_sram.read_data;
    end

    // Ring model by row mod 8 and column
    logic [63:0] memory [8][256];
    logic        known [8][256];
    logic        unread [8][256];

    function automatic logic [BANKS-1:0] read_banks(logic valid, logic [7:0] column);
        logic [BANKS-1:0] banks;
        banks = '0;
        if (valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                banks[(int'(column) + lane) % BANKS] = 1'b1;
            end
        end
        return banks;
    endfunction

    // Bench state
    int errors;
    int cycle;
    int traffic_cycles;
    int write_serial;
    int first_after;
    int last_write_row;
    int last_write_column;
    int hot_row;
    int hot_column;

    // What the design saw at the last rising edge
    int               edges_sampled;
    logic [BANKS-1:0] expect_enabled;
    logic [BANKS-1:0] expect_clocked;
    logic             write_taken;
    logic             read_taken;
    logic             scan_at_edge;
    int               read_tag;
    logic [LANES-1:0] lane_check;
    logic [63:0]      lane_expected [LANES];
    int               lane_row [LANES];
    int               lane_column [LANES];
    int               lane_bank [LANES];

    // Hold tracking
    logic [BANKS-1:0] bank_hold_valid;
    logic [63:0]      bank_hold_word [BANKS];
    int               bank_hold_age [BANKS];
    logic [LANES-1:0] lane_hold_valid;
    logic [63:0]      lane_hold_word [LANES];
    int               lane_hold_bank [LANES];
    int unsigned      edges_seen [BANKS];

    // Counters
    int writes_accepted;
    int writes_refused;
    int writes_in_reset;
    int writes_after_gap;
    int writes_after_reset;
    int read_backs;
    int overwritten_unread;
    int words_checked;
    int words_after_gap;
    int words_after_reset;
    int lanes_past_end;
    int lanes_unknown;
    int gaps;
    int resets;
    int hold_episodes;
    int hold_idle_episodes;
    int hold_busy_episodes;
    int hold_stopped_cycles;
    int hold_longest;
    int bank_hold_checks;
    int lane_hold_checks;
    int scan_cycles;
    int clocked_cycles [BANKS];
    int stopped_cycles [BANKS];

    // Failures by check, the first few of each printed
    typedef enum int {READ_DATA, WRITE_READY, LANE_HOLD, BANK_HOLD, GATED_CLOCK, COVERAGE} check_t;

    localparam int CHECKS = 6;
    localparam string CHECK_NAMES [CHECKS] = '{"read data", "write ready", "rd_data hold", "macro output hold",
                                               "gated clock", "read back and coverage"};

    int check_errors [CHECKS];

    task automatic fail(check_t check, string message);
        errors++;
        check_errors[check]++;
        if (check_errors[check] <= 5) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Sample the requests at each rising edge
    always @(posedge clk) begin
        logic [BANKS-1:0] read_mask;
        logic             ready_expected;
        int               write_bank;
        int               row;
        int               column;

        edges_sampled++;
        read_mask      = read_banks(rd_valid, rd_col);
        write_bank     = int'(wr_col) % BANKS;
        ready_expected = !read_mask[write_bank];

        // Check the write handshake: a read of the write's bank holds it off
        if (wr_valid) begin
            if (wr_ready !== ready_expected) begin
                fail(WRITE_READY, $sformatf("wr_ready %b for a write to bank %0d, expected %b (read at column %0d)",
                                            wr_ready, write_bank, ready_expected, rd_col));
            end
            if (!ready_expected) writes_refused++;
        end

        expect_enabled = read_mask;
        if (wr_valid && ready_expected) expect_enabled[write_bank] = 1'b1;
        expect_clocked = scan_en ? '1 : expect_enabled;
        scan_at_edge   = scan_en;

        // Note the words each lane must return
        read_taken = rd_valid;
        read_tag   = first_after;
        for (int lane = 0; lane < LANES; lane++) begin
            row    = int'(rd_row) % 8;
            column = int'(rd_col) + lane;
            lane_row[lane]    = row;
            lane_column[lane] = column;
            lane_bank[lane]   = column % BANKS;
            lane_check[lane]  = 1'b0;
            if (rd_valid && column > 255) begin
                lanes_past_end++;
            end else if (rd_valid && !known[row][column]) begin
                lanes_unknown++;
            end else if (rd_valid) begin
                lane_check[lane]    = 1'b1;
                lane_expected[lane] = memory[row][column];
            end
        end

        // Store an accepted write
        write_taken = wr_valid && wr_ready;
        if (write_taken) begin
            row    = int'(wr_row) % 8;
            column = int'(wr_col);
            if (unread[row][column]) overwritten_unread++;
            memory[row][column] = wr_data;
            known[row][column]  = 1'b1;
            unread[row][column] = 1'b1;
            writes_accepted++;
            if (rst) writes_in_reset++;
            if (first_after == 1) writes_after_gap++;
            if (first_after == 2) writes_after_reset++;
            last_write_row    = int'(wr_row);
            last_write_column = column;
        end

        // A read, a reset or a free-running select clock reloads the lane selects
        if (rd_valid || rst || scan_en) lane_hold_valid = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_hold_valid[lane] && expect_enabled[lane_hold_bank[lane]]) lane_hold_valid[lane] = 1'b0;
        end
        if (scan_en) scan_cycles++;
    end

    // Check the outputs between rising edges
    always @(negedge clk) begin
        int unsigned delta;
        logic [63:0] word;

        if (edges_sampled > 0) begin

            // Read words, the cycle after the read
            for (int lane = 0; lane < LANES; lane++) begin
                word = rd_data[lane*64 +: 64];
                if (read_taken && lane_check[lane]) begin
                    lane_hold_valid[lane] = 1'b0;
                    if (word !== lane_expected[lane]) begin
                        fail(READ_DATA, $sformatf("lane %0d read of row %0d column %0d: got %h, expected %h", lane,
                                                  lane_row[lane], lane_column[lane], word, lane_expected[lane]));
                    end else begin
                        lane_hold_valid[lane] = !scan_at_edge;
                        lane_hold_word[lane]  = lane_expected[lane];
                        lane_hold_bank[lane]  = lane_bank[lane];
                        words_checked++;
                        if (read_tag == 1) words_after_gap++;
                        if (read_tag == 2) words_after_reset++;
                        if (unread[lane_row[lane]][lane_column[lane]]) begin
                            unread[lane_row[lane]][lane_column[lane]] = 1'b0;
                            read_backs++;
                        end
                    end
                end else if (lane_hold_valid[lane]) begin
                    if (word !== lane_hold_word[lane]) begin
                        fail(LANE_HOLD, $sformatf("lane %0d word changed with no read: got %h, held %h", lane, word,
                                                  lane_hold_word[lane]));
                        lane_hold_valid[lane] = 1'b0;
                    end else begin
                        lane_hold_checks++;
                    end
                end
            end

            // Each macro clock pulses exactly at the edges that access its macro
            for (int bank = 0; bank < BANKS; bank++) begin
                delta = gated_edges[bank] - edges_seen[bank];
                edges_seen[bank] = gated_edges[bank];
                if (delta != (expect_clocked[bank] ? 1 : 0)) begin
                    fail(GATED_CLOCK, $sformatf("bank %0d: %0d gated clock edges in the cycle, expected %0d %s",
                                                bank, delta, expect_clocked[bank] ? 1 : 0,
                                                $sformatf("(enable %b, scan_en %b)", expect_enabled[bank],
                                                          scan_at_edge)));
                end
                if (expect_clocked[bank]) begin
                    clocked_cycles[bank]++;
                end else begin
                    stopped_cycles[bank]++;
                end
            end

            // A macro output holds from one access of its bank to the next
            for (int bank = 0; bank < BANKS; bank++) begin
                if (expect_enabled[bank]) begin
                    bank_hold_valid[bank] = 1'b1;
                    bank_hold_word[bank]  = bank_output[bank];
                    bank_hold_age[bank]   = 0;
                end else if (bank_hold_valid[bank]) begin
                    bank_hold_age[bank]++;
                    if (bank_output[bank] !== bank_hold_word[bank]) begin
                        fail(BANK_HOLD, $sformatf("bank %0d output changed with its clock stopped, %0d cycles %s",
                                                  bank, bank_hold_age[bank],
                                                  $sformatf("after its access: got %h, held %h", bank_output[bank],
                                                            bank_hold_word[bank])));
                        bank_hold_word[bank] = bank_output[bank];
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
    function automatic int pick_row();
        if (random_range(0, 1) == 0) return random_range(0, 255);
        return (hot_row + 8 * random_range(0, 31)) % 256;
    endfunction

    function automatic int pick_column();
        if (random_range(0, 1) == 0) return random_range(0, 255);
        return (hot_column + random_range(0, 15)) % 256;
    endfunction

    // Wait for the falling edge, retire a taken write and scramble idle fields
    task automatic step();
        @(negedge clk);
        cycle++;
        traffic_cycles++;
        first_after = 0;
        if (wr_valid && write_taken) wr_valid = 1'b0;
        rd_valid = 1'b0;
        rd_row   = random32()[7:0];
        rd_col   = random32()[7:0];
        if (!wr_valid) begin
            wr_row  = random32()[7:0];
            wr_col  = random32()[7:0];
            wr_data = {random32(), random32()};
        end
    endtask

    task automatic offer_write(int row, int column);
        write_serial++;
        wr_valid = 1'b1;
        wr_row   = 8'(row);
        wr_col   = 8'(column);
        wr_data  = {16'(write_serial), 16'(random32()), random32()};
    endtask

    task automatic offer_read(int row, int column);
        rd_valid = 1'b1;
        rd_row   = 8'(row);
        rd_col   = 8'(column);
    endtask

    task automatic drain_write();
        while (wr_valid) step();
    endtask

    // Read the last written word or a random one
    task automatic random_read();
        if (random_range(0, 99) < 30) begin
            offer_read(last_write_row, (last_write_column - random_range(0, LANES - 1) + 256) % 256);
        end else begin
            offer_read(pick_row(), pick_column());
        end
    endtask

    // Write every word once, with reads in between
    task automatic fill();
        int next;
        next = 0;
        while (next < 2048 || wr_valid) begin
            step();
            if (!wr_valid && next < 2048) begin
                offer_write(next / 256 + 8 * random_range(0, 31), next % 256);
                next++;
            end
            if (random_range(0, 99) < 30) offer_read(pick_row(), pick_column());
        end
    endtask

    task automatic random_traffic(int length);
        hot_row    = random_range(0, 7);
        hot_column = random_range(0, 255);
        repeat (length) begin
            step();
            if (!wr_valid && random_range(0, 99) < 45) offer_write(pick_row(), pick_column());
            if (random_range(0, 99) < 45) random_read();
        end
    endtask

    // Idle, then access in the first cycle and read the write back
    task automatic idle_gap();
        int kind;
        int row;
        int column;

        drain_write();
        repeat (random_range(20, GAP_MAX)) step();
        step();
        gaps++;
        first_after = 1;
        kind   = random_range(0, 3);
        row    = pick_row();
        column = pick_column();
        if (kind != 1) offer_write(row, column);
        if (kind == 1) random_read();
        if (kind == 2) offer_read(pick_row(), (column + random_range(1, 8 - LANES)) % 256);
        if (kind == 3) offer_read(pick_row(), (column - random_range(0, LANES - 1) + 256) % 256);
        if (kind != 1) begin
            drain_write();
            step();
            offer_read(row, column);
        end
    endtask

    // Read, then leave the banks read alone for a while
    task automatic hold_episode();
        int               length;
        logic             busy;
        int               row;
        int               column;
        logic [BANKS-1:0] held;
        logic [63:0]      held_word [LANES];
        logic [BANKS-1:0] other;
        int               try_column;

        drain_write();
        step();
        row    = pick_row();
        column = pick_column();
        offer_read(row, column);
        held   = read_banks(1'b1, 8'(column));
        length = random_range(1, HOLD_MAX);
        busy   = random_range(0, 1) == 1;
        step();
        for (int lane = 0; lane < LANES; lane++) begin
            held_word[lane] = bank_output[(column + lane) % BANKS];
        end

        for (int i = 0; i < length; i++) begin
            if (busy) begin
                if (!wr_valid && random_range(0, 99) < 60) begin
                    try_column = random_range(0, 255);
                    while (held[try_column % BANKS]) try_column = random_range(0, 255);
                    offer_write(pick_row(), try_column);
                end
                if (random_range(0, 99) < 40) begin
                    try_column = random_range(0, 255);
                    other      = read_banks(1'b1, 8'(try_column));
                    if ((other & held) == '0) offer_read(pick_row(), try_column);
                end
            end
            step();
        end

        // The banks read must still show the words they read
        for (int lane = 0; lane < LANES; lane++) begin
            if (bank_output[(column + lane) % BANKS] !== held_word[lane]) begin
                fail(BANK_HOLD, $sformatf("bank %0d lost the word read %0d cycles before: got %h, read %h",
                                          (column + lane) % BANKS, length, bank_output[(column + lane) % BANKS],
                                          held_word[lane]));
            end
            if (!busy && column + lane <= 255 && rd_data[lane*64 +: 64] !== held_word[lane]) begin
                fail(LANE_HOLD, $sformatf("lane %0d lost the word read %0d cycles before: got %h, read %h", lane,
                                          length, rd_data[lane*64 +: 64], held_word[lane]));
            end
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

    // Reset, with writes in some resets, and access in the first cycle after
    task automatic reset_episode();
        int   length;
        logic write_in_reset;
        int   row;
        int   column;

        step();
        rst = 1'b1;
        resets++;
        length         = random_range(4, 8);
        write_in_reset = random_range(0, 1) == 1;
        for (int i = 0; i < length; i++) begin
            step();
            if (write_in_reset && !wr_valid && random_range(0, 1) == 1) offer_write(pick_row(), pick_column());
        end
        rst = 1'b0;
        first_after = 2;
        row    = pick_row();
        column = pick_column();
        random_read();
        if (!wr_valid) offer_write(row, column);
        drain_write();
        step();
        offer_read(last_write_row, last_write_column);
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
        drain_write();
        repeat (random_range(20, GAP_MAX)) step();
        for (int row = 0; row < 8; row++) begin
            for (int column = 0; column < 256; column += LANES) begin
                step();
                offer_read(row + 8 * random_range(0, 31), column);
            end
        end
        repeat (4) step();
    endtask

    task automatic finish_test();
        int unread_words;

        unread_words = 0;
        for (int row = 0; row < 8; row++) begin
            for (int column = 0; column < 256; column++) begin
                if (unread[row][column]) unread_words++;
            end
        end

        $display("writes: %0d accepted, %0d in the first cycle after an idle gap, %0d after reset, %0d in reset",
                 writes_accepted, writes_after_gap, writes_after_reset, writes_in_reset);
        $display("writes held off by a read of their bank: %0d cycles", writes_refused);
        $display("reads: %0d lane words checked, %0d in the first cycle after an idle gap, %0d after reset",
                 words_checked, words_after_gap, words_after_reset);
        $display("lanes not checked: %0d past column 255, %0d never written", lanes_past_end, lanes_unknown);
        $display("read back: %0d of %0d accepted writes, %0d overwritten before a read, %0d never read", read_backs,
                 writes_accepted, overwritten_unread, unread_words);
        $display("hold: %0d episodes (%0d idle, %0d with other banks busy), %0d stopped cycles, longest %0d",
                 hold_episodes, hold_idle_episodes, hold_busy_episodes, hold_stopped_cycles, hold_longest);
        $display("hold checks with the clock stopped: %0d on macro outputs, %0d on rd_data lanes", bank_hold_checks,
                 lane_hold_checks);
        for (int bank = 0; bank < BANKS; bank++) begin
            $display("bank %0d: %0d gated clock edges, %0d cycles clocked, %0d stopped", bank, gated_edges[bank],
                     clocked_cycles[bank], stopped_cycles[bank]);
        end
        $display("%0d idle gaps, %0d resets, %0d cycles with scan_en high, %0d cycles", gaps, resets, scan_cycles,
                 cycle);

        // A check that did not run counts as a failure
        if (unread_words > 0) fail(COVERAGE, $sformatf("%0d written words never read back", unread_words));
        if (read_backs + overwritten_unread + unread_words != writes_accepted) begin
            fail(COVERAGE, "write count does not add up");
        end
        if (writes_after_gap == 0 || words_after_gap == 0) begin
            fail(COVERAGE, "no access in the first cycle after an idle gap");
        end
        if (writes_after_reset == 0 || words_after_reset == 0) begin
            fail(COVERAGE, "no access in the first cycle after reset");
        end
        if (hold_idle_episodes == 0 || hold_busy_episodes == 0) fail(COVERAGE, "hold episodes not covered");
        if (scan_cycles == 0) fail(COVERAGE, "no cycle with scan_en high");
        if (writes_refused == 0) fail(COVERAGE, "no write held off by a read");

        for (int check = 0; check < CHECKS; check++) begin
            $display("check %s: %0d errors", CHECK_NAMES[check], check_errors[check]);
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("ring test failed");
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        for (int i = 0; i < 8; i++) void'(random32());
        for (int row = 0; row < 8; row++) begin
            for (int column = 0; column < 256; column++) begin
                known[row][column]  = 1'b0;
                unread[row][column] = 1'b0;
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            edges_seen[bank]     = 0;
            clocked_cycles[bank] = 0;
            stopped_cycles[bank] = 0;
            bank_hold_age[bank]  = 0;
        end
        for (int check = 0; check < CHECKS; check++) check_errors[check] = 0;
        bank_hold_valid = '0;
        lane_hold_valid = '0;
        lane_check      = '0;
        read_taken      = 1'b0;
        write_taken     = 1'b0;
        expect_enabled  = '0;
        expect_clocked  = '0;
        {errors, cycle, traffic_cycles, write_serial, first_after, edges_sampled} = '0;
        {writes_accepted, writes_refused, writes_in_reset, writes_after_gap, writes_after_reset} = '0;
        {read_backs, overwritten_unread, words_checked, words_after_gap, words_after_reset} = '0;
        {lanes_past_end, lanes_unknown, gaps, resets, scan_cycles} = '0;
        {hold_episodes, hold_idle_episodes, hold_busy_episodes, hold_stopped_cycles, hold_longest} = '0;
        {bank_hold_checks, lane_hold_checks, last_write_row, last_write_column, hot_row, hot_column} = '0;
        $display("ring test: seed %0d, %0d lanes, %0d traffic cycles, gaps up to %0d, holds up to %0d", seed, LANES,
                 CYCLES, GAP_MAX, HOLD_MAX);

        repeat (4) step();
        rst = 1'b0;

        // Fill the ring, then mix traffic, gaps, holds, resets and scan
        fill();
        $display("cycle %0d: ring filled, %0d words checked so far", cycle, words_checked);
        traffic_cycles = 0;
        while (traffic_cycles < CYCLES) begin
            case (random_range(0, 9))
                0, 1, 2: random_traffic(random_range(20, 200));
                3, 4:    idle_gap();
                5, 6:    hold_episode();
                7:       reset_episode();
                8:       scan_episode(random_range(10, 100));
                default: hold_episode();
            endcase
        end
        $display("cycle %0d: traffic done, sweeping", cycle);
        sweep();
        finish_test();
    end

endmodule
