// MFIT top-level testbench

`timescale 1ns/1ps

module mfit_tb;

    // Register map
    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_BUILD          = 12'h001;
    localparam logic [11:0] ADDR_CTRL           = 12'h002;
    localparam logic [11:0] ADDR_COMMIT         = 12'h003;
    localparam logic [11:0] ADDR_STATUS         = 12'h004;
    localparam logic [11:0] ADDR_ERROR          = 12'h005;
    localparam logic [11:0] ADDR_STG_GEOMETRY   = 12'h008;
    localparam logic [11:0] ADDR_STG_PASSES     = 12'h009;
    localparam logic [11:0] ADDR_STG_WSCALE     = 12'h00A;
    localparam logic [11:0] ADDR_STG_PRIOR      = 12'h00B;
    localparam logic [11:0] ADDR_WRK_GEOMETRY   = 12'h010;
    localparam logic [11:0] ADDR_FRAME_COUNT    = 12'h020;
    localparam logic [11:0] ADDR_FALLBACK_COUNT = 12'h024;
    localparam logic [11:0] ADDR_LATENCY_MAX    = 12'h025;
    localparam logic [11:0] ADDR_STG_TABLE      = 12'h040;
    localparam logic [11:0] ADDR_WRK_TABLE      = 12'h080;
    localparam logic [11:0] ADDR_PARAM          = 12'h800;

    localparam logic [31:0] ID_VALUE       = 32'h4D46_4954;
    localparam logic [31:0] GEOMETRY_RESET = 32'h00C0_0100;
    localparam logic [31:0] WSCALE_RESET   = 32'h0000_0100;
    localparam logic [31:0] PASSES_RESET   = 32'h0000_0004;
    localparam logic [31:0] TABLE_RESET    = 32'h0000_1000;

    // reg_clk period, which the status test shortens to three clk periods
    real reg_period_ns = 5.0;

    // Drive inputs a little after the sampling edge. Verilator applies a timed process's
    // nonblocking writes before the design's clocked blocks run, so inputs driven on the
    // edge itself would be seen one cycle early.
    localparam real DRIVE_DELAY_NS = 0.1;

    // Wait limits, in reg_clk cycles for the acknowledge and clk cycles otherwise
    localparam int REG_ACK_LIMIT    = 2000;
    localparam int TILE_LIMIT       = 200000;
    localparam int BEAT_LIMIT       = 200000;
    localparam int POLL_LIMIT       = 300000;
    localparam int WATCHDOG_CYCLES  = 1000000;

    // Modes of par_ready
    localparam int READY_ALWAYS   = 0;
    localparam int READY_LIGHT    = 1;
    localparam int READY_HEAVY    = 2;
    localparam int READY_BOUNDARY = 3;
    localparam int READY_TAIL     = 4;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         vec_valid = 1'b0;
    logic [63:0]  vec_data = '0;
    logic         vec_ready;
    logic         par_valid;
    logic [127:0] par_data;
    logic         par_ready = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    mfit dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .vec_valid(vec_valid),
        .vec_data (vec_data),
        .vec_ready(vec_ready),
        .par_valid(par_valid),
        .par_data (par_data),
        .par_ready(par_ready),
        .reg_clk  (reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req  (reg_req),
        .reg_write(reg_write),
        .reg_addr (reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack  (reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Run settings
    string test_name = "workload";
    string case_name = "";
    int    seed = 1;
    real   clk_period_ns = 0.9;
    bit    stall_mode = 1'b0;
    int    ready_mode = READY_LIGHT;

    int    errors = 0;
    bit    finished = 1'b0;
    longint cycle = 0;
    int unsigned random_state = 32'h2545_F491;

    // Clocks
    initial begin
        real period;
        period = 0.9;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 0.9;
        end
        clk_period_ns = period;
        forever #(period / 2.0) clk = ~clk;
    end

    // Offset reg_clk by a phase that the seed sets, because the two clocks are asynchronous.
    initial begin
        int phase_seed;
        real phase;
        real period;
        string name;
        phase_seed = 1;
        if (!$value$plusargs("seed=%d", phase_seed)) begin
            phase_seed = 1;
        end
        phase = ((phase_seed * 7919 + 1303) % 4999) / 1000.0 + 0.001;

        // Run the status test at the fastest reg_clk that the interface allows. Its edges then keep one
        // place in the clk cycle, set by the seed and clear of the clk edges, so that the register
        // accesses follow a fixed pattern against the frames.
        name = "";
        void'($value$plusargs("test=%s", name));
        if (name == "status") begin
            period = 0.9;
            void'($value$plusargs("period_ns=%f", period));
            reg_period_ns = 3.0 * period;
            phase = period * (0.15 + 0.7 * real'((phase_seed * 7919 + 1303) % 1000) / 1000.0);
        end
        #(phase);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Random numbers
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic bit chance(int per_mille);
        return (next_random() % 1000) < per_mille;
    endfunction

    function automatic real random_phase();
        return 0.05 + 0.9 * real'(next_random() % 1000) / 1000.0;
    endfunction

    // Reporting
    function automatic string now();
        return $sformatf("[%11.3f ns]", $realtime);
    endfunction

    function automatic void error(string message);
        errors++;
        if (errors <= 40) begin
            $display("%s ERROR %s", now(), message);
        end else if (errors == 41) begin
            $display("%s ERROR further errors are counted but not printed", now());
        end
    endfunction

    function automatic void note(string message);
        $display("%s %s", now(), message);
    endfunction

    function automatic string beat_fields(logic [127:0] beat);
        return $sformatf("a0 %05h a1 %05h a2 %05h a3 %05h a4 %05h a5 %05h first %b last %b fallback %b top %02h",
                         beat[19:0], beat[39:20], beat[59:40], beat[79:60], beat[99:80], beat[119:100],
                         beat[120], beat[121], beat[122], beat[127:123]);
    endfunction

    task automatic end_run();
        if (!finished) begin
            finished = 1'b1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL (%0d errors)", errors);
            end
            $finish;
        end
    endtask

    // Watchdog
    initial begin
        int limit;
        limit = WATCHDOG_CYCLES;
        void'($value$plusargs("watchdog=%d", limit));
        repeat (limit) @(posedge clk);
        error($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, limit));
        end_run();
    end

    // ------------------------------------------------------------------
    // Core-side monitor: reset window, X checks and the parameter link

    int          core_low_edges = 0;
    int          core_high_edges = 0;
    int          core_last_spell = 0;
    bit          core_quiet = 1'b0;
    bit          core_judged = 1'b0;
    bit          previous_normal = 1'b0;
    logic        previous_par_valid = 1'b0;
    logic        previous_par_ready = 1'b0;
    logic [127:0] previous_par_data = '0;
    logic        previous_vec_valid = 1'b0;
    logic        previous_vec_ready = 1'b0;
    logic [63:0] previous_vec_data = '0;
    longint      last_progress_cycle = 0;
    int          tiles_accepted = 0;

    // Beat checking
    logic [127:0] expected_beats[$];
    int          expected_next = 0;
    bit          compare_active = 1'b0;
    int          beats_received = 0;
    int          free_beats = 0;
    int          frame_beat = 0;
    int          frames_seen = 0;
    int          mismatches_printed = 0;

    // Workload windows
    int          workload_state = 0;
    longint      row_first_cycle[0:255];
    real         row_cycles = 0.0;
    bit          row_cycles_valid = 1'b0;
    real         full_end_ns = 0.0;
    bit          idle_marker_seen = 1'b0;
    bit          idle_start_printed = 1'b0;
    bit          preview_end_printed = 1'b0;

    function automatic void print_figure(string name, real value);
        $display("FIGURE %s %0.3f", name, value);
    endfunction

    function automatic void workload_beat(logic [127:0] beat);
        int row;
        if (workload_state == 1 && beat[120]) begin
            workload_state = 2;
        end
        if (workload_state == 2) begin
            row = frame_beat / 16;
            if (frame_beat % 16 == 0 && row < 256) begin
                row_first_cycle[row] = cycle;
            end
            if (beat[121]) begin
                int rows;
                int first_row;
                int last_row;
                rows = (frame_beat + 1) / 16;
                first_row = 4;
                last_row = rows - 4;
                full_end_ns = $realtime;
                print_figure("full_end_ns", full_end_ns);
                if (last_row <= first_row) begin
                    error($sformatf("sustained frame has %0d tile rows, too few to measure the row period", rows));
                end else begin
                    row_cycles = real'(row_first_cycle[last_row] - row_first_cycle[first_row])
                                 / real'(last_row - first_row);
                    row_cycles_valid = 1'b1;
                    note($sformatf("sustained frame: %0d tile rows, rows %0d to %0d at %0.1f clk cycles a row",
                                   rows, first_row, last_row, row_cycles));
                    $display("FIGURE row_cycles %0.1f", row_cycles);
                end
                if (idle_marker_seen && !idle_start_printed) begin
                    print_figure("idle_start_ns", full_end_ns);
                    idle_start_printed = 1'b1;
                end
                workload_state = 3;
            end
        end else if (workload_state == 4 && beat[120]) begin
            workload_state = 5;
        end
        if (workload_state == 5 && beat[121]) begin
            print_figure("preview_end_ns", $realtime);
            preview_end_printed = 1'b1;
            workload_state = 6;
        end
    endfunction

    function automatic void take_beat(logic [127:0] beat);
        last_progress_cycle = cycle;
        if (!compare_active) begin
            free_beats++;
            return;
        end
        if (beat[120]) begin
            frame_beat = 0;
        end
        workload_beat(beat);
        if (expected_next >= expected_beats.size()) begin
            error($sformatf("extra beat %0d: %032h", beats_received, beat));
        end else if (beat !== expected_beats[expected_next]) begin
            error($sformatf("beat %0d differs: got %032h, expected %032h", beats_received, beat,
                            expected_beats[expected_next]));
            if (mismatches_printed < 8) begin
                mismatches_printed++;
                $display("    got      %s", beat_fields(beat));
                $display("    expected %s", beat_fields(expected_beats[expected_next]));
            end
        end
        expected_next++;
        beats_received++;
        frame_beat++;
        if (beat[121]) begin
            frames_seen++;
            note($sformatf("frame %0d complete, %0d beats so far", frames_seen, beats_received));
        end
    endfunction

    always @(posedge clk) begin
        bit quiet;
        bit normal;

        // Count edges of the core reset
        if (rst_n === 1'b0) begin
            core_low_edges = core_low_edges + 1;
            core_high_edges = 0;
            core_last_spell = core_low_edges;
        end else begin
            core_low_edges = 0;
            core_high_edges = core_high_edges + 1;
        end

        // Handshake outputs must be low from the third edge after rst_n falls to the second after it rises.
        quiet = (rst_n === 1'b0 && core_low_edges >= 3) ||
                (rst_n === 1'b1 && core_high_edges <= 2 && core_last_spell >= 2);
        core_quiet = quiet;
        if (quiet) begin
            core_judged = 1'b1;
        end
        normal = core_judged && !quiet && rst_n === 1'b1;

        if (core_judged) begin
            if ($isunknown(vec_ready)) begin
                error("vec_ready is unknown");
            end
            if ($isunknown(par_valid)) begin
                error("par_valid is unknown");
            end else if (par_valid === 1'b1 && $isunknown(par_data)) begin
                error($sformatf("par_data is unknown while par_valid is high: %032h", par_data));
            end
        end

        if (quiet) begin
            if (vec_ready !== 1'b0) begin
                error("vec_ready is high while the core reset is in effect");
            end
            if (par_valid !== 1'b0) begin
                error("par_valid is high while the core reset is in effect");
            end
        end

        // Check the parameter link protocol
        if (normal && previous_normal && previous_par_valid === 1'b1 && previous_par_ready !== 1'b1) begin
            if (par_valid !== 1'b1) begin
                error("par_valid dropped without a transfer");
            end else if (par_data !== previous_par_data) begin
                error($sformatf("par_data changed while waiting: %032h became %032h", previous_par_data, par_data));
            end
        end
        if (normal && par_valid === 1'b1 && par_data[127:123] !== 5'd0) begin
            error($sformatf("par_data bits [127:123] are not zero: %032h", par_data));
        end

        // Check the bench's own side of the vector link
        if (normal && previous_normal && previous_vec_valid === 1'b1 && previous_vec_ready !== 1'b1 &&
            (vec_valid !== 1'b1 || vec_data !== previous_vec_data)) begin
            error("the bench withdrew or changed a tile before its transfer");
        end

        if (normal && vec_valid === 1'b1 && vec_ready === 1'b1) begin
            tiles_accepted = tiles_accepted + 1;
            last_progress_cycle = cycle;
        end
        if (core_judged && par_valid === 1'b1 && par_ready === 1'b1) begin
            take_beat(par_data);
        end

        previous_normal = normal;
        previous_par_valid = par_valid;
        previous_par_ready = par_ready;
        previous_par_data = par_data;
        previous_vec_valid = vec_valid;
        previous_vec_ready = vec_ready;
        previous_vec_data = vec_data;
    end

    // ------------------------------------------------------------------
    // Register-side monitor: reset window, X checks and the handshake

    int          reg_low_edges = 0;
    int          reg_high_edges = 0;
    int          reg_last_spell = 0;
    bit          reg_quiet = 1'b0;
    bit          reg_judged = 1'b0;
    bit          previous_reg_normal = 1'b0;
    logic        previous_reg_ack = 1'b0;
    logic        previous_reg_req = 1'b0;
    logic [44:0] previous_reg_fields = '0;
    logic [31:0] previous_reg_rdata = '0;

    always @(posedge reg_clk) begin
        bit quiet;
        bit normal;

        if (reg_rst_n === 1'b0) begin
            reg_low_edges = reg_low_edges + 1;
            reg_high_edges = 0;
            reg_last_spell = reg_low_edges;
        end else begin
            reg_low_edges = 0;
            reg_high_edges = reg_high_edges + 1;
        end

        quiet = (reg_rst_n === 1'b0 && reg_low_edges >= 3) ||
                (reg_rst_n === 1'b1 && reg_high_edges <= 2 && reg_last_spell >= 2);
        reg_quiet = quiet;
        if (quiet) begin
            reg_judged = 1'b1;
        end
        normal = reg_judged && !quiet && reg_rst_n === 1'b1;

        if (reg_judged) begin
            if ($isunknown(reg_ack)) begin
                error("reg_ack is unknown");
            end else if (reg_ack === 1'b1 && reg_addr < 12'h800 && $isunknown(reg_rdata)) begin
                error($sformatf("reg_rdata is unknown while reg_ack is high: %08h", reg_rdata));
            end
        end

        if (quiet && reg_ack !== 1'b0) begin
            error("reg_ack is high while the register reset is in effect");
        end

        // Check the block's side of the four-phase handshake. The block acts on reg_req as sampled
        // at the edge before, so reg_ack may rise or fall only after that sample allows it.
        if (normal && previous_reg_ack !== 1'b1 && reg_ack === 1'b1 && previous_reg_req !== 1'b1) begin
            error("reg_ack rose without reg_req");
        end
        if (normal && previous_reg_normal) begin
            if (previous_reg_ack === 1'b1 && previous_reg_req === 1'b1 && reg_ack !== 1'b1) begin
                error("reg_ack fell before reg_req fell");
            end
            if (previous_reg_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== previous_reg_rdata) begin
                error($sformatf("reg_rdata changed while reg_ack was high: %08h became %08h",
                                previous_reg_rdata, reg_rdata));
            end
        end

        // Check the bench's own side of the handshake
        if (normal && previous_reg_normal) begin
            if (previous_reg_req !== 1'b1 && reg_req === 1'b1 && previous_reg_ack !== 1'b0) begin
                error("the bench raised reg_req while reg_ack was still high");
            end
            if (previous_reg_req === 1'b1 && previous_reg_ack !== 1'b1) begin
                if (reg_req !== 1'b1) begin
                    error("the bench lowered reg_req before reg_ack rose");
                end else if ({reg_write, reg_addr, reg_wdata} !== previous_reg_fields) begin
                    error("the bench changed reg_write, reg_addr or reg_wdata before reg_ack rose");
                end
            end
        end

        previous_reg_normal = normal;
        previous_reg_ack = reg_ack;
        previous_reg_req = reg_req;
        previous_reg_fields = {reg_write, reg_addr, reg_wdata};
        previous_reg_rdata = reg_rdata;
    end

    // ------------------------------------------------------------------
    // Register port driver

    bit port_owned = 1'b0;
    int requests_raised = 0;
    bit ack_seen = 1'b0;

    task automatic claim_port();
        while (port_owned) begin
            @(posedge reg_clk);
        end
        port_owned = 1'b1;
    endtask

    task automatic release_port();
        port_owned = 1'b0;
    endtask

    // Carry out one four-phase access on a claimed port; done is 0 when a register reset cut it short.
    task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] rdata, output bit done);
        int waited;
        done = 1'b0;
        rdata = 'x;
        ack_seen = 1'b0;

        // Wait for an idle port on a reg_clk edge
        @(posedge reg_clk);
        waited = 0;
        while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
            @(posedge reg_clk);
            waited++;
            if (waited > REG_ACK_LIMIT) begin
                error($sformatf("register port not idle after %0d reg_clk cycles", waited));
                return;
            end
        end

        // Raise the request
        reg_addr <= #(DRIVE_DELAY_NS) address;
        reg_write <= #(DRIVE_DELAY_NS) write;
        reg_wdata <= #(DRIVE_DELAY_NS) write ? data : 32'h0;
        reg_req <= #(DRIVE_DELAY_NS) 1'b1;
        requests_raised++;

        // Wait for the acknowledge
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (reg_rst_n !== 1'b1) begin
                reg_req <= #(DRIVE_DELAY_NS) 1'b0;
                return;
            end
            if (waited > REG_ACK_LIMIT) begin
                error($sformatf("no reg_ack for the access to 0x%03h (write %0d) after %0d reg_clk cycles",
                                address, write, waited));
                reg_req <= #(DRIVE_DELAY_NS) 1'b0;
                return;
            end
        end while (reg_ack !== 1'b1);
        rdata = reg_rdata;
        ack_seen = 1'b1;
        reg_req <= #(DRIVE_DELAY_NS) 1'b0;

        // Wait for the acknowledge to fall
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (reg_rst_n !== 1'b1) begin
                return;
            end
            if (waited > REG_ACK_LIMIT) begin
                error($sformatf("reg_ack stays high after the access to 0x%03h", address));
                return;
            end
        end while (reg_ack !== 1'b0);
        done = 1'b1;
    endtask

    // A task is copied into every caller by Verilator, so one process carries out every access
    // and the callers only post their requests to it.
    bit          request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [31:0] reply_data = '0;
    bit          reply_done = 1'b0;
    int          requests_posted = 0;
    int          requests_served = 0;

    initial begin
        forever begin
            wait (requests_posted != requests_served);
            register_transfer(request_write, request_address, request_data, reply_data, reply_done);
            requests_served++;
        end
    end

    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] rdata, output bit done);
        request_write = write;
        request_address = address;
        request_data = data;
        requests_posted++;
        wait (requests_served == requests_posted);
        rdata = reply_data;
        done = reply_done;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        claim_port();
        register_access(1'b1, address, data, unused, done);
        release_port();
        if (!done) begin
            error($sformatf("write of 0x%03h did not complete", address));
        end
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        bit done;
        claim_port();
        register_access(1'b0, address, 32'h0, data, done);
        release_port();
        if (!done) begin
            error($sformatf("read of 0x%03h did not complete", address));
        end
    endtask

    task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        register_read(address, data);
        if (data !== expected) begin
            error($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // Vector link driver

    int preview_row_start_valid = 0;
    longint preview_row_start = 0;
    bit pacing_rows = 1'b0;
    bit row_open = 1'b0;

    function automatic int tile_gap();
        if (!stall_mode) begin
            return 0;
        end
        if (chance(30)) begin
            return random_range(20, 200);
        end
        if (chance(250)) begin
            return random_range(1, 8);
        end
        return 0;
    endfunction

    // Offer one tile and hold it until the transfer; returns on the clk edge of the transfer.
    task automatic send_tile(input logic [63:0] word);
        int gap;
        int waited;
        gap = tile_gap();

        if (vec_valid !== 1'b1 || gap > 0) begin
            vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
            repeat (gap) @(posedge clk);
            if (gap == 0) begin
                @(posedge clk);
            end
        end

        // Pace the preview frame at the measured row period
        if (pacing_rows && !row_open) begin
            if (preview_row_start_valid != 0) begin
                longint target;
                target = preview_row_start + longint'(row_cycles + 0.5);
                if (cycle < target) begin
                    vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
                    while (cycle < target) begin
                        @(posedge clk);
                    end
                end
            end
            preview_row_start = cycle;
            preview_row_start_valid = 1;
        end
        row_open = !(word[62] || word[63]);

        vec_data <= #(DRIVE_DELAY_NS) word;
        vec_valid <= #(DRIVE_DELAY_NS) 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            if (waited > TILE_LIMIT) begin
                error($sformatf("tile %016h not accepted after %0d clk cycles", word, waited));
                end_run();
            end
        end while (!(vec_ready === 1'b1 && rst_n === 1'b1));
    endtask

    task automatic stop_tiles();
        vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Parameter link driver

    int  boundary_stalls[$];
    int  boundary_next = 0;
    int  spell_left = 0;

    initial begin
        forever begin
            @(posedge clk);
            par_ready <= #(DRIVE_DELAY_NS) next_ready();
        end
    end

    function automatic logic next_ready();
        if (spell_left > 0) begin
            spell_left--;
            return 1'b0;
        end
        case (ready_mode)
            READY_ALWAYS: begin
                return 1'b1;
            end
            READY_LIGHT: begin
                if (chance(1)) begin
                    spell_left = random_range(20, 300);
                end
                return chance(850);
            end
            READY_HEAVY: begin
                if (chance(4)) begin
                    spell_left = random_range(50, 1500);
                end
                return chance(500);
            end
            READY_TAIL: begin
                return !tail_held();
            end
            default: begin
                // Hold par_ready low across each frame boundary of the case
                if (boundary_next < boundary_stalls.size() && compare_active &&
                    beats_received >= boundary_stalls[boundary_next]) begin
                    spell_left = (boundary_next == 0) ? 6000 : random_range(1500, 4000);
                    note($sformatf("par_ready held low for %0d cycles at beat %0d", spell_left, beats_received));
                    boundary_next++;
                    return 1'b0;
                end
                return chance(900);
            end
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Resets

    task automatic core_reset(input int cycles);
        real phase;
        phase = random_phase();
        @(posedge clk);
        #(phase * clk_period_ns);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #((phase + (1.0 - phase) * random_phase() * 0.9) * clk_period_ns);
        rst_n = 1'b1;
    endtask

    task automatic register_reset(input int cycles);
        real phase;
        phase = random_phase();
        @(posedge reg_clk);
        #(phase * reg_period_ns);
        reg_rst_n = 1'b0;
        repeat (cycles) @(posedge reg_clk);
        #((phase + (1.0 - phase) * random_phase() * 0.9) * reg_period_ns);
        reg_rst_n = 1'b1;
    endtask

    // Record the last edges of both resets
    real core_fall_ns = 0.0;
    real core_rise_ns = 0.0;
    real reg_fall_ns = 0.0;
    real reg_rise_ns = 0.0;

    always @(negedge rst_n) core_fall_ns = $realtime;
    always @(posedge rst_n) core_rise_ns = $realtime;
    always @(negedge reg_rst_n) reg_fall_ns = $realtime;
    always @(posedge reg_rst_n) reg_rise_ns = $realtime;

    // Apply both resets with random start times and lengths, each at least its own minimum.
    task automatic both_resets(input bit minimum, input bit together);
        int core_delay;
        int reg_delay;
        int core_cycles;
        int reg_cycles;
        core_delay = together ? 0 : random_range(0, 30);
        reg_delay = together ? 0 : random_range(0, 6);
        core_cycles = minimum ? 4 : random_range(4, 40);
        reg_cycles = minimum ? 4 : random_range(4, 10);
        fork
            begin
                repeat (core_delay) @(posedge clk);
                core_reset(core_cycles);
            end
            begin
                repeat (reg_delay) @(posedge reg_clk);
                register_reset(reg_cycles);
            end
        join
    endtask

    // Drive random values on every input for a while before any reset, so that no state is assumed.
    task automatic scramble_inputs(input int cycles);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (cycles) begin
            @(posedge clk);
            vec_valid <= #(DRIVE_DELAY_NS) chance(600);
            vec_data <= #(DRIVE_DELAY_NS) {next_random(), next_random()};
            if (chance(200)) begin
                reg_req <= #(DRIVE_DELAY_NS) chance(500);
                reg_write <= #(DRIVE_DELAY_NS) chance(500);
                reg_addr <= #(DRIVE_DELAY_NS) 12'(next_random());
                reg_wdata <= #(DRIVE_DELAY_NS) next_random();
            end
        end
        vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
        reg_req <= #(DRIVE_DELAY_NS) 1'b0;
        note($sformatf("random inputs ended after %0d clk cycles, power-on reset", cycles));
    endtask

    task automatic power_on_reset();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
        reg_req <= #(DRIVE_DELAY_NS) 1'b0;
        repeat (random_range(5, 8)) @(posedge reg_clk);
        if (random_start) begin
            $asserton(0, dut);
        end
        #(random_phase() * reg_period_ns);
        rst_n = 1'b1;
        #(random_phase() * reg_period_ns);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
    endtask

    // ------------------------------------------------------------------
    // Test cases

    byte         stim_kind[$];
    logic [63:0] stim_value[$];
    logic [31:0] stim_data[$];
    string       stim_text[$];

    function automatic string strip(string line);
        int last;
        last = line.len() - 1;
        while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " ")) begin
            last--;
        end
        if (last < 0) begin
            return "";
        end
        return line.substr(0, last);
    endfunction

    task automatic load_case(input string name, output bit loaded);
        int fd;
        string line;
        string token;
        logic [63:0] first;
        logic [63:0] second;
        logic [127:0] beat;
        int count;
        int number;
        int line_number;
        loaded = 1'b0;
        stim_kind.delete();
        stim_value.delete();
        stim_data.delete();
        stim_text.delete();
        expected_beats.delete();

        // Read the stimulus
        fd = $fopen({"tests/cases/", name, ".stim"}, "r");
        if (fd == 0) begin
            error($sformatf("cannot open tests/cases/%s.stim", name));
            return;
        end
        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            line = strip(line);
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            first = '0;
            second = '0;
            number = 0;
            token = "";
            case (line[0])
                "T": begin
                    count = $sscanf(line, "%s %h", token, first);
                    if (count != 2) begin
                        error($sformatf("%s.stim line %0d unreadable: %s", name, line_number, line));
                        continue;
                    end
                end
                "C", "R": begin
                    count = $sscanf(line, "%s %h %h", token, first, second);
                    if (count != 3) begin
                        error($sformatf("%s.stim line %0d unreadable: %s", name, line_number, line));
                        continue;
                    end
                end
                "F", "Q", "I": begin
                    count = $sscanf(line, "%s %d", token, number);
                    if (count < 2) begin
                        error($sformatf("%s.stim line %0d unreadable: %s", name, line_number, line));
                        continue;
                    end
                    first = 64'(number);
                end
                "G", "P": begin
                    token = (line.len() > 2) ? line.substr(2, line.len() - 1) : "";
                end
                default: begin
                    error($sformatf("%s.stim line %0d has an unknown command: %s", name, line_number, line));
                    continue;
                end
            endcase
            stim_kind.push_back(line[0]);
            stim_value.push_back(first);
            stim_data.push_back(second[31:0]);
            stim_text.push_back(token);
        end
        $fclose(fd);

        // Read the expected beats
        fd = $fopen({"tests/cases/", name, ".exp"}, "r");
        if (fd == 0) begin
            error($sformatf("cannot open tests/cases/%s.exp", name));
            return;
        end
        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            line = strip(line);
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            count = $sscanf(line, "%h", beat);
            if (count != 1 || line.len() != 32) begin
                error($sformatf("%s.exp line %0d unreadable: %s", name, line_number, line));
                continue;
            end
            expected_beats.push_back(beat);
        end
        $fclose(fd);
        note($sformatf("case %s: %0d commands, %0d expected beats", name, stim_kind.size(), expected_beats.size()));
        loaded = 1'b1;
    endtask

    // Poll a register until a masked field reads a value
    task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
        logic [31:0] data;
        longint start;
        start = cycle;
        forever begin
            register_read(address, data);
            if ((data & mask) === value) begin
                break;
            end
            if (cycle - start > longint'(POLL_LIMIT)) begin
                error($sformatf("%s: register 0x%03h still reads %08h after %0d clk cycles", what, address, data,
                                cycle - start));
                end_run();
            end
        end
    endtask

    task automatic wait_beats(input int count);
        longint start;
        start = cycle;
        while (beats_received < count) begin
            @(posedge clk);
            if (cycle - last_progress_cycle > longint'(BEAT_LIMIT) && cycle - start > longint'(BEAT_LIMIT)) begin
                error($sformatf("only %0d of %0d beats after %0d clk cycles without progress", beats_received,
                                count, BEAT_LIMIT));
                end_run();
            end
        end
    endtask

    // Give up early on missing beats once the block reports nothing left to send
    task automatic wait_final_beats(input int count);
        logic [31:0] status;
        while (beats_received < count) begin
            repeat (200) @(posedge clk);
            if (cycle - last_progress_cycle > 5000) begin
                register_read(ADDR_STATUS, status);
                if (status[2:0] == 3'b000 && beats_received < count) begin
                    error($sformatf("block idle with %0d of %0d beats received", beats_received, count));
                    break;
                end
            end
            if (cycle - last_progress_cycle > longint'(BEAT_LIMIT)) begin
                error($sformatf("only %0d of %0d beats after %0d clk cycles without progress", beats_received,
                                count, BEAT_LIMIT));
                break;
            end
        end
    endtask

    task automatic workload_marker(input string name);
        case (name)
            "full": begin
                workload_state = 1;
                print_figure("full_start_ns", $realtime);
            end
            "idle": begin
                idle_marker_seen = 1'b1;
                if (workload_state >= 3 && !idle_start_printed) begin
                    print_figure("idle_start_ns", $realtime);
                    idle_start_printed = 1'b1;
                end
            end
            "preview": begin
                print_figure("idle_end_ns", $realtime);
                print_figure("preview_start_ns", $realtime);
                if (!row_cycles_valid) begin
                    error("the preview frame starts before the row period was measured");
                end
                if (workload_state < 3) begin
                    error("the preview frame starts before the sustained frame has finished");
                end
                workload_state = 4;
                pacing_rows = row_cycles_valid;
                row_open = 1'b0;
                preview_row_start_valid = 0;
            end
            default: begin
            end
        endcase
    endtask

    // Carry out a loaded case in order and compare every beat.
    task automatic run_case(input string name);
        bit loaded;
        logic [31:0] data;
        int tiles;
        load_case(name, loaded);
        if (!loaded) begin
            return;
        end
        beats_received = 0;
        expected_next = 0;
        frame_beat = 0;
        frames_seen = 0;
        compare_active = 1'b1;
        last_progress_cycle = cycle;
        tiles = 0;

        for (int index = 0; index < stim_kind.size(); index++) begin
            if (stim_kind[index] != "T") begin
                stop_tiles();
            end
            case (stim_kind[index])
                "T": begin
                    send_tile(stim_value[index]);
                    tiles++;
                end
                "C": begin
                    register_write(stim_value[index][11:0], stim_data[index]);
                end
                "R": begin
                    register_read(stim_value[index][11:0], data);
                    if (data !== stim_data[index]) begin
                        error($sformatf("read of 0x%03h gave %08h, expected %08h", stim_value[index][11:0], data,
                                        stim_data[index]));
                    end
                end
                "F": begin
                    poll_register(ADDR_FRAME_COUNT, 32'h0000_FFFF, stim_value[index][31:0], "frame count");
                end
                "Q": begin
                    wait_beats(int'(stim_value[index]));
                    poll_register(ADDR_STATUS, 32'h0000_0007, 32'h0, "quiesce");
                end
                "I": begin
                    repeat (int'(stim_value[index])) @(posedge clk);
                end
                "G": begin
                    note($sformatf("%s: %s", name, stim_text[index]));
                end
                "P": begin
                    note($sformatf("phase %s after %0d tiles", stim_text[index], tiles));
                    workload_marker(stim_text[index]);
                end
                default: begin
                end
            endcase
        end
        stop_tiles();
        pacing_rows = 1'b0;

        // Wait for the remaining beats, then allow time for any extra one
        wait_final_beats(expected_beats.size());
        repeat (300) @(posedge clk);
        if (beats_received != expected_beats.size()) begin
            error($sformatf("case %s: %0d beats received, %0d expected", name, beats_received,
                            expected_beats.size()));
        end
        compare_active = 1'b0;
        note($sformatf("case %s done: %0d tiles, %0d beats, %0d frames", name, tiles, beats_received, frames_seen));
    endtask

    // Mark where par_ready is held low in the frames test: a few beats before each frame's last beat.
    task automatic plan_boundary_stalls(input string name);
        bit loaded;
        load_case(name, loaded);
        boundary_stalls.delete();
        boundary_next = 0;
        for (int index = 0; index + 1 < expected_beats.size(); index++) begin
            if (expected_beats[index][121]) begin
                boundary_stalls.push_back((index >= 6) ? index - 6 : 0);
            end
        end
        note($sformatf("%0d frame boundaries get a long par_ready stall", boundary_stalls.size()));
    endtask

    // ------------------------------------------------------------------
    // Common steps

    task automatic read_build();
        logic [31:0] data;
        register_check(ADDR_ID, ID_VALUE, "ID");
        register_read(ADDR_BUILD, data);
        if (data[1:0] < 2'd1 || data[31:2] != 0) begin
            error($sformatf("BUILD reads %08h, expected a lane count of 1 to 3", data));
        end
        $display("FIGURE lanes %0d", data[1:0]);
    endtask

    task automatic report_latency();
        logic [31:0] data;
        register_read(ADDR_LATENCY_MAX, data);
        note($sformatf("longest solve latency %0d clk cycles", data[9:0]));
        $display("FIGURE param_latency %0d", data[9:0]);
    endtask

    // ------------------------------------------------------------------
    // Random traffic for the reset tests

    bit traffic_on = 1'b0;
    bit register_pause = 1'b0;
    int traffic_threads = 0;

    function automatic logic [63:0] random_tile();
        logic [63:0] word;
        word = {next_random(), next_random()};
        word[60] = chance(800);
        word[61] = chance(25);
        word[62] = chance(60);
        word[63] = chance(8);
        return word;
    endfunction

    task automatic random_tiles();
        traffic_threads++;
        while (traffic_on) begin
            repeat (chance(300) ? random_range(1, 10) : 0) @(posedge clk);
            vec_data <= #(DRIVE_DELAY_NS) random_tile();
            vec_valid <= #(DRIVE_DELAY_NS) 1'b1;
            do begin
                @(posedge clk);
                if (!traffic_on && core_quiet) begin
                    break;
                end
            end while (!(vec_ready === 1'b1 && rst_n === 1'b1));
            vec_valid <= #(DRIVE_DELAY_NS) 1'b0;
        end
        traffic_threads--;
    endtask

    task automatic small_setup();
        register_write(ADDR_STG_GEOMETRY, {8'd0, 8'(random_range(2, 5)), 7'd0, 9'(random_range(2, 40))});
        register_write(ADDR_STG_PASSES, 32'(random_range(1, 4)));
        register_write(ADDR_COMMIT, 32'h1);
        register_write(ADDR_CTRL, 32'h1);
    endtask

    task automatic random_register_access();
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] unused;
        bit write;
        bit done;
        int pick;
        pick = random_range(0, 99);
        write = 1'b1;
        data = next_random();
        if (pick < 10) begin
            address = ADDR_STG_GEOMETRY;
            data = {8'd0, 8'(random_range(1, 6)), 7'd0, 9'(random_range(1, 48))};
        end else if (pick < 18) begin
            address = ADDR_COMMIT;
            data = 32'h1;
        end else if (pick < 24) begin
            address = ADDR_CTRL;
            data = chance(850) ? 32'h1 : 32'h0;
        end else if (pick < 30) begin
            address = ADDR_STG_PASSES;
            data = 32'(random_range(0, 5));
        end else if (pick < 36) begin
            address = 12'(ADDR_STG_TABLE + random_range(0, 63));
            data = 32'(random_range(0, 5000));
        end else if (pick < 40) begin
            address = (pick < 38) ? ADDR_STG_WSCALE : ADDR_STG_PRIOR;
        end else if (pick < 44) begin
            address = (pick < 42) ? ADDR_ERROR : 12'(12'h020 + random_range(0, 5));
        end else if (pick < 60) begin
            write = 1'b0;
            address = 12'(12'h800 + random_range(0, 2047));
        end else begin
            write = 1'b0;
            address = 12'(random_range(0, 12'h0C0));
        end
        claim_port();
        register_access(write, address, data, unused, done);
        release_port();
    endtask

    task automatic random_registers();
        traffic_threads++;
        while (traffic_on) begin
            if (register_pause) begin
                @(posedge reg_clk);
                continue;
            end
            random_register_access();
            repeat (random_range(0, 4)) @(posedge reg_clk);
        end
        traffic_threads--;
    endtask

    task automatic start_traffic();
        traffic_on = 1'b1;
        register_pause = 1'b0;
        ready_mode = READY_HEAVY;
        fork
            random_tiles();
            random_registers();
        join_none
        #0;
    endtask

    // Stop the random traffic with a core reset in mid-traffic, which also drops the held tile.
    task automatic stop_traffic();
        traffic_on = 1'b0;
        register_pause = 1'b1;
        claim_port();
        core_reset(random_range(4, 12));
        release_port();
        while (traffic_threads != 0) begin
            @(posedge clk);
        end
        ready_mode = READY_ALWAYS;
        spell_left = 0;
        repeat (20) @(posedge clk);
    endtask

    // Check the state that a core reset leaves, with an access in the first reg_clk cycle after it ends.
    task automatic check_after_core_reset();
        logic [31:0] data;
        bit done;
        @(posedge rst_n);
        register_access(1'b0, ADDR_STG_GEOMETRY, 32'h0, data, done);
        if (!done || data !== GEOMETRY_RESET) begin
            error($sformatf("first read after the core reset gave STG_GEOMETRY %08h, expected %08h", data,
                            GEOMETRY_RESET));
        end
        register_access(1'b0, ADDR_CTRL, 32'h0, data, done);
        if (!done || data !== 32'h0) begin
            error($sformatf("CTRL reads %08h after the core reset", data));
        end
    endtask

    // ------------------------------------------------------------------
    // Core reset in each cycle of a register transfer

    // Measure how many clk cycles an access spans, from the request to the fall of the acknowledge.
    task automatic measure_transfer(output int span);
        logic [31:0] data;
        longint start;
        start = cycle;
        register_read(ADDR_ID, data);
        span = int'(cycle - start);
    endtask

    task automatic core_reset_in_transfer(input bit write, input int offset, output logic [31:0] outcome,
                                          output bit acknowledged);
        logic [31:0] data;
        logic [31:0] unused;
        bit done;
        int raised;
        acknowledged = 1'b0;

        // Set the register to a known value unless the write itself is under test
        if (!write) begin
            register_write(ADDR_STG_WSCALE, 32'h0000_1234);
        end

        claim_port();
        raised = requests_raised;
        fork
            begin
                register_access(write, ADDR_STG_WSCALE, 32'h0000_2345, data, done);
                if (!done) begin
                    error($sformatf("access with a core reset at offset %0d did not complete", offset));
                end
            end
            begin
                wait (requests_raised != raised);
                repeat (offset) @(posedge clk);
                fork
                    core_reset(random_range(4, 6));
                    begin
                        @(negedge rst_n);
                        acknowledged = ack_seen;
                    end
                join
            end
        join
        release_port();
        repeat (4) @(posedge clk);

        if (write) begin
            register_read(ADDR_STG_WSCALE, outcome);
        end else begin
            outcome = data;
        end
    endtask

    task automatic core_reset_transfer_loop();
        int span;
        logic [31:0] outcome;
        bit acknowledged;
        string pattern;
        measure_transfer(span);
        note($sformatf("core reset in each of %0d clk cycles of a register read, then of a write", span + 2));

        // Reads: the old value once the acknowledge was seen, the reset value while the access was open
        pattern = "";
        for (int offset = 0; offset <= span + 1; offset++) begin
            core_reset_in_transfer(1'b0, offset, outcome, acknowledged);
            pattern = {pattern, (outcome === 32'h1234) ? "o" : (outcome === WSCALE_RESET) ? "r" : "?"};
            if (outcome !== 32'h1234 && outcome !== WSCALE_RESET) begin
                error($sformatf("read with a core reset at offset %0d returned %08h", offset, outcome));
            end else if (offset == 0 && outcome !== WSCALE_RESET) begin
                error("read with a core reset in its first cycle returned the value from before the reset");
            end else if (acknowledged && outcome !== 32'h1234) begin
                error($sformatf("read acknowledged before the core reset at offset %0d returned %08h", offset,
                                outcome));
            end
        end
        note($sformatf("read outcomes by offset (o old value, r reset value): %s", pattern));

        // Writes: cleared when the reset follows the acknowledge, applied after the reset while open
        pattern = "";
        for (int offset = 0; offset <= span + 1; offset++) begin
            core_reset_in_transfer(1'b1, offset, outcome, acknowledged);
            pattern = {pattern, (outcome === 32'h2345) ? "w" : (outcome === WSCALE_RESET) ? "r" : "?"};
            if (outcome !== 32'h2345 && outcome !== WSCALE_RESET) begin
                error($sformatf("write with a core reset at offset %0d left %08h", offset, outcome));
            end else if (offset == 0 && outcome !== 32'h2345) begin
                error("write with a core reset in its first cycle was lost");
            end else if (acknowledged && outcome !== WSCALE_RESET) begin
                error($sformatf("write acknowledged before the core reset at offset %0d survived it", offset));
            end
        end
        note($sformatf("write outcomes by offset (w written, r reset value): %s", pattern));
    endtask

    // ------------------------------------------------------------------
    // Register reset in each cycle of a register transfer

    task automatic register_reset_transfer_loop(input bit with_core);
        logic [31:0] data;
        logic [31:0] outcome;
        bit done;
        bit acknowledged;
        int raised;
        string pattern;
        logic [31:0] old_value;
        logic [31:0] new_value;

        if (with_core) begin
            note("register reset with a core reset in each reg_clk cycle of a write");
        end else begin
            note("register reset in each reg_clk cycle of a write");
        end
        pattern = "";
        for (int offset = 0; offset <= 12; offset++) begin
            old_value = with_core ? WSCALE_RESET : 32'(16'h1100 + offset);
            new_value = 32'(16'h2200 + offset);
            if (!with_core) begin
                register_write(ADDR_STG_WSCALE, old_value);
            end

            claim_port();
            raised = requests_raised;
            acknowledged = 1'b0;
            fork
                register_access(1'b1, ADDR_STG_WSCALE, new_value, data, done);
                begin
                    wait (requests_raised != raised);
                    repeat (offset) @(posedge reg_clk);
                    fork
                        if (with_core) begin
                            both_resets(chance(500), chance(300));
                        end else begin
                            register_reset(random_range(4, 6));
                        end
                        begin
                            @(negedge rst_n or negedge reg_rst_n);
                            acknowledged = ack_seen;
                        end
                    join
                end
            join

            // Read back in the first reg_clk cycle after the reset ends
            register_access(1'b0, ADDR_STG_WSCALE, 32'h0, outcome, done);
            release_port();
            if (!done) begin
                error($sformatf("read after a register reset at offset %0d did not complete", offset));
            end
            pattern = {pattern, (outcome === new_value) ? "w" : (outcome === old_value) ? "o" : "?"};
            if (outcome !== new_value && outcome !== old_value) begin
                error($sformatf("write cut by a reset at offset %0d left %08h", offset, outcome));
            end else if (acknowledged && !with_core && outcome !== new_value) begin
                error($sformatf("write acknowledged before the register reset at offset %0d was undone", offset));
            end else if (acknowledged && with_core && outcome !== old_value) begin
                error($sformatf("write acknowledged before both resets at offset %0d survived them", offset));
            end else if (with_core && core_rise_ns >= reg_fall_ns && outcome !== old_value) begin
                // Only a core reset that ended before the register reset began lets the write complete
                error($sformatf("write open at both resets at offset %0d survived (rst_n %0.1f to %0.1f ns, %s",
                                offset, core_fall_ns, core_rise_ns,
                                $sformatf("reg_rst_n %0.1f to %0.1f ns)", reg_fall_ns, reg_rise_ns)));
            end
            repeat (2) @(posedge reg_clk);
        end
        note($sformatf("outcomes by offset (w written, o old value): %s", pattern));

        // Reads cut short, each followed by a read in the first cycle after the reset
        for (int offset = 0; offset <= 10; offset += 2) begin
            claim_port();
            raised = requests_raised;
            fork
                register_access(1'b0, ADDR_ID, 32'h0, data, done);
                begin
                    wait (requests_raised != raised);
                    repeat (offset) @(posedge reg_clk);
                    register_reset(random_range(4, 8));
                end
            join
            register_access(1'b0, ADDR_ID, 32'h0, data, done);
            release_port();
            if (!done || data !== ID_VALUE) begin
                error($sformatf("read of ID after a register reset at offset %0d gave %08h", offset, data));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Writes held across both resets

    // The register side holds a request from the second reg_clk edge after reg_req rises and clears it at
    // the third edge after reg_rst_n falls. Each timing below puts the core in reset when the request is
    // held and releases it before the register side clears the request. Times count in ns from the reg_clk
    // edge that raises reg_req, for reg_clk at 5 ns and clk at 0.8 or 0.9 ns.
    localparam int HELD_TIMINGS = 4;
    localparam int HELD_TARGETS = 14;

    // Targets 0 to 6 change a register that can be read back, and each gets every timing. The others only
    // clear a register that the resets clear as well, so each of them gets one timing.
    localparam int VISIBLE_TARGETS = 7;

    task automatic held_timing(input int timing, output real reg_fall, output real core_fall, output string name);
        case (timing)
            0: begin
                reg_fall = 0.5 * reg_period_ns;
                core_fall = 2.0 * reg_period_ns - 4.0 * clk_period_ns;
                name = "register reset first";
            end
            1: begin
                reg_fall = 1.5 * reg_period_ns;
                core_fall = reg_fall;
                name = "both resets together";
            end
            2: begin
                core_fall = 1.3 * reg_period_ns;
                reg_fall = core_fall + 1.0;
                name = "core reset first";
            end
            default: begin
                core_fall = 2.0 * reg_period_ns - 1.5;
                reg_fall = 2.0 * reg_period_ns + 0.5;
                name = "register reset once the request is held";
            end
        endcase
    endtask

    task automatic held_target(input int target, input int timing, output logic [11:0] address,
                               output logic [31:0] data);
        case (target)
            0: begin address = ADDR_CTRL;         data = 32'h1; end
            1: begin address = ADDR_COMMIT;       data = 32'h1; end
            2: begin address = ADDR_STG_GEOMETRY; data = {8'd0, 8'd3, 7'd0, 9'd7}; end
            3: begin address = ADDR_STG_PASSES;   data = 32'h2; end
            4: begin address = ADDR_STG_WSCALE;   data = 32'h0000_1234; end
            5: begin address = ADDR_STG_PRIOR;    data = 32'h1; end
            6: begin address = 12'(ADDR_STG_TABLE + 21 * timing); data = 32'h5; end
            7: begin address = ADDR_ERROR;        data = 32'h0000_001F; end
            13: begin address = ADDR_LATENCY_MAX; data = 32'h0; end
            default: begin address = 12'(ADDR_FRAME_COUNT + target - 8); data = 32'h0; end
        endcase
    endtask

    // Pull a reset low after a delay and release it after four edges of its own clock
    task automatic timed_core_reset(input real delay);
        #(delay);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(0.3 * clk_period_ns);
        rst_n = 1'b1;
    endtask

    task automatic timed_register_reset(input real delay);
        #(delay);
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #(0.3 * reg_period_ns);
        reg_rst_n = 1'b1;
    endtask

    // Check every register that a write can change against its reset value
    task automatic check_register_resets(input string what, input int table_entry, input bit whole_table);
        register_check(ADDR_CTRL, 32'h0, what);
        register_check(ADDR_COMMIT, 32'h0, what);
        register_check(ADDR_STATUS, 32'h0, what);
        register_check(ADDR_ERROR, 32'h0, what);
        for (int index = 0; index < 2; index++) begin
            register_check(ADDR_STG_GEOMETRY + 12'(8 * index), GEOMETRY_RESET, what);
            register_check(ADDR_STG_PASSES + 12'(8 * index), PASSES_RESET, what);
            register_check(ADDR_STG_WSCALE + 12'(8 * index), WSCALE_RESET, what);
            register_check(ADDR_STG_PRIOR + 12'(8 * index), 32'h0, what);
        end
        for (int index = 0; index < 5; index++) begin
            register_check(12'(ADDR_FRAME_COUNT + index), 32'h0, what);
        end
        register_check(ADDR_LATENCY_MAX, 32'h0, what);
        for (int index = 0; index < 64; index++) begin
            if (whole_table || index == table_entry) begin
                register_check(12'(ADDR_STG_TABLE + index), TABLE_RESET, what);
                register_check(12'(ADDR_WRK_TABLE + index), TABLE_RESET, what);
            end
        end
    endtask

    // Hold a write open across both resets at their minimum lengths. The access must be dropped, with no
    // acknowledge, and every register must keep its reset value.
    task automatic held_write_reset(input int target, input int timing);
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] unused;
        real reg_fall;
        real core_fall;
        string name;
        string what;
        bit done;
        bit acknowledged;
        bit watched;
        int raised;
        held_timing(timing, reg_fall, core_fall, name);
        held_target(target, timing, address, data);
        what = $sformatf("write of %08h to 0x%03h held across both resets, %s", data, address, name);

        claim_port();
        raised = requests_raised;
        acknowledged = 1'b0;
        watched = 1'b0;
        fork
            register_access(1'b1, address, data, unused, done);
            begin
                wait (requests_raised != raised);
                fork
                    timed_core_reset(core_fall);
                    timed_register_reset(reg_fall);
                join
                repeat (8) @(posedge reg_clk);
                watched = 1'b1;
            end
            begin
                wait (requests_raised != raised);
                while (!watched) begin
                    @(posedge reg_clk);
                    acknowledged |= reg_ack === 1'b1;
                end
            end
        join
        release_port();

        if (done || acknowledged) begin
            error($sformatf("%s: reg_ack rose for the dropped access", what));
        end
        check_register_resets(what, (target == 6) ? 21 * timing : -1, target == 6);
    endtask

    task automatic held_write_loop();
        real reg_fall;
        real core_fall;
        string name;
        int cases;
        cases = 0;
        for (int timing = 0; timing < HELD_TIMINGS; timing++) begin
            held_timing(timing, reg_fall, core_fall, name);
            note($sformatf("writes held across both resets, %s: reg_rst_n at %0.1f ns, rst_n at %0.1f ns", name,
                           reg_fall, core_fall));
            for (int target = 0; target < HELD_TARGETS; target++) begin
                if (target < VISIBLE_TARGETS || (target - VISIBLE_TARGETS) % HELD_TIMINGS == timing) begin
                    held_write_reset(target, timing);
                    cases++;
                end
            end
        end
        note($sformatf("%0d held writes dropped", cases));
    endtask

    // ------------------------------------------------------------------
    // Core resets at chosen moments of a small frame

    // A 2 x 2 frame with one pass has only short passes, which wait for the lanes and the accumulator to
    // drain, and its rows retire a few hundred cycles after its last tile.
    localparam int SMALL_COLS  = 2;
    localparam int SMALL_ROWS  = 2;
    localparam int SMALL_TILES = SMALL_COLS * SMALL_ROWS;
    localparam int SMALL_BEATS = 16 * SMALL_ROWS;

    // Wait limit from the last tile to the last beat, in clk cycles
    localparam int SMALL_LIMIT = 5000;

    // Word 3 of a row stored with the zero set and the fallback flag
    localparam logic [31:0] FALLBACK_WORD3 = 32'h0100_0000;

    // The last row's store write is sought within this many cycles before the first beat.
    localparam int SEARCH_SPAN = 64;

    // Resets in the passes of the two rows, from the last tile on
    localparam int PASS_RESET_STEP  = 8;
    localparam int PASS_RESET_COUNT = 12;

    logic [31:0] usable_word3 = '0;
    logic [31:0] stored_word3 = '0;

    function automatic logic [11:0] param_address(input int bank, input int row, input int part);
        return ADDR_PARAM | 12'(bank << 10) | 12'(row << 2) | 12'(part);
    endfunction

    // Usable tiles carry a plain motion with ample information, and the others are invalid.
    function automatic logic [63:0] small_tile(input int index, input bit usable);
        logic [63:0] word;
        int row;
        int col;
        row = index / SMALL_COLS;
        col = index % SMALL_COLS;
        word = '0;
        if (usable) begin
            word[14:0]  = 15'(40 + 4 * col + 8 * row);
            word[29:15] = 15'(-24 + 2 * col - 4 * row);
            word[39:30] = 10'd200;
            word[59:50] = 10'd200;
            word[60]    = 1'b1;
        end
        word[61] = index == 0;
        word[62] = col == SMALL_COLS - 1;
        word[63] = index == SMALL_TILES - 1;
        return word;
    endfunction

    task automatic small_frame_setup();
        register_write(ADDR_STG_GEOMETRY, {8'd0, 8'(SMALL_ROWS), 7'd0, 9'(SMALL_COLS)});
        register_write(ADDR_STG_PASSES, 32'h1);
        register_write(ADDR_COMMIT, 32'h1);
        register_write(ADDR_CTRL, 32'h1);
    endtask

    task automatic send_small_frame(input bit usable, output longint last_tile);
        for (int index = 0; index < SMALL_TILES; index++) begin
            send_tile(small_tile(index, usable));
        end
        last_tile = cycle;
        stop_tiles();
    endtask

    // Compare the next beats with frames without usable tiles, whose rows all fall back to the zero set
    task automatic expect_fallback_frames(input int frames);
        logic [127:0] beat;
        expected_beats.delete();
        for (int frame = 0; frame < frames; frame++) begin
            for (int row = 0; row < SMALL_ROWS; row++) begin
                for (int index = 0; index < 16; index++) begin
                    beat = '0;
                    beat[120] = row == 0 && index == 0;
                    beat[121] = row == SMALL_ROWS - 1 && index == 15;
                    beat[122] = 1'b1;
                    expected_beats.push_back(beat);
                end
            end
        end
        beats_received = 0;
        expected_next = 0;
        frame_beat = 0;
        frames_seen = 0;
        compare_active = 1'b1;
    endtask

    // Wait for the beats of one small frame and give the cycle of its first beat
    task automatic wait_small_frame(input string what, input longint last_tile, output longint first_beat);
        int start;
        start = beats_received + free_beats;
        first_beat = 0;
        while (beats_received + free_beats < start + SMALL_BEATS) begin
            @(posedge clk);
            if (first_beat == 0 && beats_received + free_beats > start) begin
                first_beat = cycle;
            end
            if (cycle - last_tile > longint'(SMALL_LIMIT)) begin
                error($sformatf("%s: %0d of %0d beats within %0d clk cycles of the last tile", what,
                                beats_received + free_beats - start, SMALL_BEATS, SMALL_LIMIT));
                break;
            end
        end

        // Leave room for an extra beat
        repeat (20) @(posedge clk);
        if (compare_active) begin
            if (beats_received != SMALL_BEATS) begin
                error($sformatf("%s: %0d beats received, %0d expected", what, beats_received, SMALL_BEATS));
            end
            compare_active = 1'b0;
        end
    endtask

    // Run the small frame without usable tiles and compare its beats
    task automatic fallback_frame(input string what, output longint latency);
        longint last_tile;
        longint first_beat;
        small_frame_setup();
        expect_fallback_frames(1);
        send_small_frame(1'b0, last_tile);
        wait_small_frame(what, last_tile, first_beat);
        latency = first_beat - last_tile;
    endtask

    // Run the small frame from a core reset and reset the core again a number of cycles after its last
    // tile. The first frame after a reset goes to bank 1, so bank 0 must keep the fallback frame stored
    // there before, and the last row of bank 1 holds either the frame's own word or the one before it.
    task automatic small_frame_reset(input int offset, input bit usable, input bit check, output bit written);
        longint last_tile;
        logic [31:0] data;
        logic [31:0] own;
        string moment;
        written = 1'b0;
        moment = $sformatf("core reset %0d cycles after the last tile", offset);
        small_frame_setup();
        send_small_frame(usable, last_tile);
        repeat (offset) @(posedge clk);
        core_reset(4);
        if (!check) begin
            return;
        end

        // Check the counter of fallback rows
        register_read(ADDR_FALLBACK_COUNT, data);
        if (data !== 32'h0) begin
            error($sformatf("%s: FALLBACK_COUNT reads %08h, expected 0", moment, data));
        end

        // Check bank 0
        for (int row = 0; row < SMALL_ROWS; row++) begin
            register_read(param_address(0, row, 3), data);
            if (data !== FALLBACK_WORD3) begin
                error($sformatf("%s: bank 0 row %0d word 3 became %08h, expected %08h", moment, row, data,
                                FALLBACK_WORD3));
            end
        end

        // Read back the last row of bank 1
        own = usable ? usable_word3 : FALLBACK_WORD3;
        register_read(param_address(1, SMALL_ROWS - 1, 3), data);
        if (data !== own && data !== stored_word3) begin
            error($sformatf("%s: bank 1 row %0d word 3 reads %08h, expected %08h or %08h", moment, SMALL_ROWS - 1,
                            data, own, stored_word3));
        end
        written = data === own && own !== stored_word3;
        stored_word3 = data;
    endtask

    // Find the first reset offset that lets the last row reach the store, alternating the frame's tiles so
    // that each write changes the stored word. A reset at that offset meets the row's pending write and one
    // a cycle later meets the fallback event that follows it.
    task automatic retire_reset_search(input longint latency);
        int low;
        int high;
        int middle;
        bit written;

        // A core reset started n cycles after the last tile takes effect at the clk edge n + 4 after it. At the
        // upper bound that is the first beat's edge, by which the last row has been stored.
        high = int'(latency) - 4;
        low = high - SEARCH_SPAN;
        note($sformatf("core resets around the last row's store write, offsets %0d to %0d", low, high));

        small_frame_reset(low, stored_word3 === FALLBACK_WORD3, 1'b1, written);
        if (written) begin
            error($sformatf("the last row was stored before a core reset %0d cycles after the last tile", low));
        end
        small_frame_reset(high, stored_word3 === FALLBACK_WORD3, 1'b1, written);
        if (!written) begin
            error($sformatf("the last row was not stored before a core reset %0d cycles after the last tile",
                            high));
        end

        // Halve the interval
        while (high - low > 1) begin
            middle = (low + high) / 2;
            small_frame_reset(middle, stored_word3 === FALLBACK_WORD3, 1'b1, written);
            if (written) begin
                high = middle;
            end else begin
                low = middle;
            end
        end
        note($sformatf("the last row reaches the store with a core reset %0d or more cycles after the last tile",
                       high));

        // Reset right after the fallback row
        small_frame_reset(high + 1, 1'b0, 1'b1, written);
    endtask

    // Move an offset along the row slope by q/32 of a tile row, rounding to nearest, ties to even
    function automatic logic [19:0] along_slope(input logic [19:0] offset, input logic [19:0] slope,
                                                input int q);
        longint total;
        longint quotient;
        longint remainder;
        total = longint'($signed(offset)) * 8192 + longint'($signed(slope)) * q;
        quotient = total >>> 13;
        remainder = total - quotient * 8192;
        if (remainder > 4096 || (remainder == 4096 && quotient[0])) begin
            quotient++;
        end
        if (quotient > 524287) begin
            quotient = 524287;
        end else if (quotient < -524288) begin
            quotient = -524288;
        end
        return quotient[19:0];
    endfunction

    // The beat that a stored word gives beyond its row centre, at offset q
    function automatic logic [127:0] outer_beat(input logic [127:0] word, input int q, input bit first,
                                                input bit last);
        logic [127:0] beat;
        beat = '0;
        beat[119:0] = word[119:0];
        beat[19:0]  = along_slope(word[19:0], word[59:40], q);
        beat[79:60] = along_slope(word[79:60], word[119:100], q);
        beat[120]   = first;
        beat[121]   = last;
        beat[122]   = word[120];
        return beat;
    endfunction

    // Compare the stored first and last rows of the case's last two frames with the expected beats. Frame n
    // after the reset is stored in bank n mod 2. Beat 0 of the first row and beat 15 of the last row lie beyond
    // the row centres, so they follow from the stored word alone.
    task automatic check_stored_frames();
        int starts[$];
        int frames;
        int first;
        int count;
        int rows;
        int bank;
        int row;
        int index;
        logic [127:0] word;
        logic [127:0] beat;
        logic [31:0] data;
        for (int index = 0; index < expected_beats.size(); index++) begin
            if (expected_beats[index][120]) begin
                starts.push_back(index);
            end
        end
        frames = starts.size();
        note($sformatf("parameter store: first and last rows of the last %0d of %0d frames",
                       (frames < 2) ? frames : 2, frames));

        for (int frame = (frames < 2) ? 0 : frames - 2; frame < frames; frame++) begin
            bank = (frame + 1) % 2;
            first = starts[frame];
            count = ((frame + 1 < frames) ? starts[frame + 1] : expected_beats.size()) - first;
            rows = count / 16;
            for (int side = 0; side < 2; side++) begin
                row = (side == 0) ? 0 : rows - 1;
                index = (side == 0) ? first : first + count - 1;

                // Read the four words of the row
                for (int part = 0; part < 4; part++) begin
                    register_read(param_address(bank, row, part), data);
                    word[32 * part +: 32] = data;
                end

                // Compare with the beat beyond the row centre
                beat = outer_beat(word, (side == 0) ? -15 : 15, side == 0, side == 1);
                if (word[127:121] !== 7'd0) begin
                    error($sformatf("frame %0d row %0d in bank %0d: bits [127:121] are not zero: %032h", frame + 1,
                                    row, bank, word));
                end
                if (beat !== expected_beats[index]) begin
                    error($sformatf("frame %0d row %0d in bank %0d: stored %032h does not give beat %0d", frame + 1,
                                    row, bank, word, index));
                    $display("    from store %s", beat_fields(beat));
                    $display("    expected   %s", beat_fields(expected_beats[index]));
                end
            end
        end
    endtask

    task automatic core_reset_sweep();
        longint last_tile;
        longint first_beat;
        longint latency;
        bit written;
        ready_mode = READY_ALWAYS;

        // Store a usable frame in bank 1 and a fallback frame in bank 0
        note("small frames: a usable one into bank 1, then one without usable tiles into bank 0");
        core_reset(4);
        small_frame_setup();
        send_small_frame(1'b1, last_tile);
        wait_small_frame("usable small frame", last_tile, first_beat);
        fallback_frame("fallback small frame", latency);
        note($sformatf("first beat %0d clk cycles after the last tile", latency));
        register_read(param_address(1, SMALL_ROWS - 1, 3), usable_word3);
        if (usable_word3[24] !== 1'b0) begin
            error($sformatf("the usable small frame stored its last row with %08h in word 3", usable_word3));
        end
        stored_word3 = usable_word3;

        retire_reset_search(latency);

        // Reset in the passes, then a whole frame
        note($sformatf("core resets every %0d cycles from the last tile, through the passes", PASS_RESET_STEP));
        for (int index = 0; index < PASS_RESET_COUNT; index++) begin
            small_frame_reset(index * PASS_RESET_STEP, 1'b0, 1'b0, written);
        end
        fallback_frame("small frame after resets in its passes", latency);
    endtask

    // ------------------------------------------------------------------
    // STATUS against back-to-back small frames

    // par_ready is held low once 17 beats of a small frame have passed, one into its last row. That frame
    // has then retired and the next one has started, and the frame after that waits for the held beats.
    localparam int HELD_AFTER_BEATS = 17;

    // Wait limit for the running frame to retire in a hold, in clk cycles
    localparam int RETIRE_LIMIT = 20000;

    int tails_released = 0;
    int retired_in_tail = -1;
    bit status_reading = 1'b0;
    bit status_reader_busy = 1'b0;
    bit status_frames_started = 1'b0;
    int status_reads = 0;
    int status_open_reads = 0;

    function automatic bit tail_held();
        return beats_received % SMALL_BEATS >= HELD_AFTER_BEATS && beats_received / SMALL_BEATS >= tails_released;
    endfunction

    task automatic send_small_frames(input int frames);
        for (int frame = 0; frame < frames; frame++) begin
            for (int index = 0; index < SMALL_TILES; index++) begin
                send_tile(small_tile(index, 1'b0));
            end
        end
        stop_tiles();
    endtask

    // Read STATUS back to back and check each value against the frames
    task automatic status_reader();
        logic [31:0] data;
        bit held;
        bit started;
        int tail;
        status_reader_busy = 1'b1;
        while (status_reading) begin
            held = tail_held();
            tail = beats_received / SMALL_BEATS;
            started = status_frames_started;
            register_read(ADDR_STATUS, data);
            held = held && tail_held() && beats_received / SMALL_BEATS == tail;
            status_reads++;

            if (data[31:4] !== 28'd0) begin
                error($sformatf("STATUS reads %08h, with bits above 3 set", data));
            end
            if (data[0] === 1'b1 && data[1] !== 1'b1) begin
                error($sformatf("STATUS reads %08h: frame open while the fit is not busy", data));
            end
            if (started && data[3] !== 1'b0) begin
                error($sformatf("STATUS reads %08h: commit pending after the first frame start", data));
            end

            // While the last beats of a frame are held, the next frame runs and no later one can start
            if (held) begin
                if (data[2] !== 1'b1) begin
                    error($sformatf("STATUS reads %08h while beats of frame %0d are held: no beats pending", data,
                                    tail + 1));
                end else if (retired_in_tail == tail && data[3:0] !== 4'h4) begin
                    error($sformatf("STATUS reads %08h after frame %0d retired, with the beats of frame %0d held",
                                    data, tail + 2, tail + 1));
                end
                if (data[1:0] === 2'b00) begin
                    retired_in_tail = tail;
                end
            end

            if (data[0] === 1'b1) begin
                status_open_reads++;
            end
            if (data[1:0] !== 2'b00) begin
                status_frames_started = 1'b1;
            end
        end
        status_reader_busy = 1'b0;
    endtask

    // Let each held tail go a number of clk cycles after a read request, one more for each frame. Reads
    // follow at a fixed period, so the next frame start meets every cycle of that period once.
    task automatic test_status();
        longint raised;
        longint start;
        int period;
        int frames;
        int reads;
        test_case_start();
        ready_mode = READY_TAIL;
        tails_released = 0;
        small_frame_setup();
        register_check(ADDR_STATUS, 32'h0000_0008, "STATUS before the first frame");

        // Measure the read period
        status_reading = 1'b1;
        fork
            status_reader();
        join_none
        @(posedge reg_req);
        @(posedge reg_req);
        raised = cycle;
        @(posedge reg_req);
        period = int'(cycle - raised);
        frames = period + 2;
        note($sformatf("STATUS read every %0d clk cycles, %0d small frames back to back", period, frames));

        expect_fallback_frames(frames);
        fork
            send_small_frames(frames);
        join_none

        for (int shift = 0; shift < period; shift++) begin
            start = cycle;
            while (retired_in_tail < shift) begin
                @(posedge clk);
                if (cycle - start > longint'(RETIRE_LIMIT)) begin
                    error($sformatf("frame %0d did not retire while the beats of frame %0d were held", shift + 2,
                                    shift + 1));
                    end_run();
                end
            end

            // Leave one more read to the settled state
            reads = status_reads;
            while (status_reads == reads) begin
                @(posedge clk);
            end
            @(posedge reg_req);
            repeat (shift) @(posedge clk);
            #(DRIVE_DELAY_NS);
            tails_released = shift + 1;
        end
        note($sformatf("frame starts moved through %0d cycles of the read period, %0d of %0d reads found %s",
                       period, status_open_reads, status_reads, "a frame open"));
        if (status_open_reads == 0) begin
            error("no STATUS read found a frame open");
        end

        // Let the last beats through and check the idle state
        tails_released = frames;
        wait_final_beats(expected_beats.size());
        repeat (20) @(posedge clk);
        compare_active = 1'b0;
        status_reading = 1'b0;
        while (status_reader_busy) begin
            @(posedge reg_clk);
        end
        note($sformatf("%0d frames, %0d beats, %0d STATUS reads", frames_seen, beats_received, status_reads));
        register_check(ADDR_STATUS, 32'h0, "STATUS after the last beat");
        register_check(ADDR_FRAME_COUNT, 32'(frames), "FRAME_COUNT after the last frame");
    endtask

    // ------------------------------------------------------------------
    // Reset tests

    // Never assigned: unknown in a four-state simulation only
    logic four_state_probe;

    // Set by +random_start where the simulator starts the design alone from random two-state values
    bit random_start = 1'b0;

    // Check that the design's outputs are known at the first edge, alongside the random inputs. A simulator
    // that ignores the request for a two-state design would leave them unknown and start the run from X.
    task automatic check_known_start();
        fork
            begin
                @(posedge clk);
                #(DRIVE_DELAY_NS);
                if ($isunknown({vec_ready, par_valid, reg_ack})) begin
                    error("+random_start is set, but the outputs are unknown before the first reset");
                end
            end
        join_none
    endtask

    task automatic reset_start();
        // Scramble the state in two-state simulation only, since a four-state start is already unknown.
        if ($isunknown(four_state_probe) && !random_start) begin
            note("four-state simulation: the design starts unknown, no random inputs before the first reset");
        end else begin
            if (random_start) begin
                check_known_start();
            end
            note("random inputs before the first reset");
            scramble_inputs(random_range(40, 200));
        end
        power_on_reset();
        read_build();
        small_setup();
        start_traffic();
    endtask

    // Run the resets case and fire register resets while its tiles stream, to show that the core keeps running.
    int case_register_resets = 0;
    bit case_running = 1'b0;
    bit register_resets_in_case = 1'b0;
    bit stored_frames_check = 1'b0;

    task automatic register_resets_during_case();
        logic [31:0] data;
        bit done;
        while (case_running) begin
            repeat (random_range(300, 1500)) @(posedge clk);
            if (!case_running) begin
                break;
            end
            claim_port();
            register_reset(random_range(4, 10));
            register_access(1'b0, ADDR_ID, 32'h0, data, done);
            release_port();
            if (!done || data !== ID_VALUE) begin
                error($sformatf("ID reads %08h after a register reset during the case", data));
            end
            case_register_resets++;
        end
    endtask

    task automatic test_resets_core();
        reset_start();
        for (int index = 0; index < 6; index++) begin
            repeat (random_range(300, 2500)) @(posedge clk);
            register_pause = 1'b1;
            claim_port();
            note($sformatf("core reset %0d in mid-traffic, %0d tiles and %0d beats so far", index + 1,
                           tiles_accepted, free_beats));
            fork
                core_reset(index == 0 ? 4 : random_range(4, 40));
                check_after_core_reset();
            join
            release_port();
            small_setup();
            register_pause = 1'b0;
        end

        note("stopping traffic");
        stop_traffic();
        core_reset_transfer_loop();
        core_reset_sweep();

        note("last core reset, then the resets case from its first cycle");
        core_reset(4);
        stored_frames_check = 1'b1;
    endtask

    task automatic test_resets_reg();
        logic [31:0] data;
        bit done;
        longint latency;
        reset_start();
        for (int index = 0; index < 8; index++) begin
            repeat (random_range(100, 1500)) @(posedge clk);
            register_pause = 1'b1;
            note($sformatf("register reset %0d in mid-traffic, %0d tiles and %0d beats so far", index + 1,
                           tiles_accepted, free_beats));
            register_reset(index == 0 ? 4 : random_range(4, 20));
            claim_port();
            register_access(1'b0, ADDR_ID, 32'h0, data, done);
            release_port();
            if (!done || data !== ID_VALUE) begin
                error($sformatf("first read after register reset %0d gave ID %08h", index + 1, data));
            end
            register_pause = 1'b0;
        end

        note("stopping traffic");
        stop_traffic();
        register_reset_transfer_loop(1'b0);

        // Leave one frame started since the last reset, so that the frame parity is odd when the next one hits
        fallback_frame("small frame before the last resets", latency);

        note("both resets, then the resets case with register resets while its tiles stream");
        both_resets(1'b1, 1'b1);
        register_resets_in_case = 1'b1;
        stored_frames_check = 1'b1;
    endtask

    task automatic test_resets_both();
        logic [31:0] data;
        bit done;
        longint latency;
        reset_start();
        for (int index = 0; index < 6; index++) begin
            repeat (random_range(300, 2500)) @(posedge clk);
            register_pause = 1'b1;
            claim_port();
            note($sformatf("both resets %0d in mid-traffic, %0d tiles and %0d beats so far", index + 1,
                           tiles_accepted, free_beats));
            both_resets(index < 2, index == 0);

            // Access in the first reg_clk cycle after the register reset ends
            if (reg_rst_n !== 1'b1) begin
                @(posedge reg_rst_n);
            end
            register_access(1'b0, ADDR_STG_GEOMETRY, 32'h0, data, done);
            if (!done || data !== GEOMETRY_RESET) begin
                error($sformatf("first read after both resets gave STG_GEOMETRY %08h", data));
            end
            release_port();
            small_setup();
            register_pause = 1'b0;
        end

        note("stopping traffic");
        stop_traffic();
        register_reset_transfer_loop(1'b1);
        held_write_loop();

        // Leave one frame started since the last reset, so that the frame parity is odd when the next one hits
        fallback_frame("small frame before the last resets", latency);

        note("both resets at their minimum, then the resets case");
        both_resets(1'b1, 1'b0);
        stored_frames_check = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    task automatic test_case_start();
        if (random_start) begin
            check_known_start();
            note("random inputs before the first reset");
            scramble_inputs(random_range(40, 200));
        end
        power_on_reset();
        read_build();
        if (test_name == "frames") begin
            plan_boundary_stalls(case_name);
        end
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_start = $test$plusargs("random_start") != 0;

        // Hold the design's assertions off until the power-on reset has run, because a random start
        // leaves the state arbitrary and the synchronized reset can read low before the first reset.
        if (random_start) begin
            $assertoff(0, dut);
        end
        if ($test$plusargs("stall")) begin
            stall_mode = 1'b1;
        end
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
        if (random_state == 0) begin
            random_state = 32'h2545_F491;
        end
        void'(next_random());
        for (int row = 0; row < 256; row++) begin
            row_first_cycle[row] = 0;
        end

        case_name = (test_name == "status") ? "" : test_name;
        if (test_name == "resets_core" || test_name == "resets_reg" || test_name == "resets_both" ||
            test_name == "xcheck") begin
            case_name = "resets";
        end
        void'($value$plusargs("case=%s", case_name));

        case (test_name)
            "workload": ready_mode = READY_ALWAYS;
            "stalls": begin
                ready_mode = READY_HEAVY;
                stall_mode = 1'b1;
            end
            "frames": ready_mode = READY_BOUNDARY;
            default: ready_mode = READY_LIGHT;
        endcase
        #0;
        note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns, stall mode %0d", test_name,
                       case_name, seed, clk_period_ns, reg_period_ns, stall_mode));

        case (test_name)
            "workload", "stalls", "geometry", "frames", "registers", "degenerate", "singular", "xcheck":
                test_case_start();
            "resets_core": test_resets_core();
            "resets_reg": test_resets_reg();
            "resets_both": test_resets_both();
            "status": test_status();
            default: error($sformatf("unknown test %s", test_name));
        endcase

        // Run the case, with register resets alongside in the resets_reg test
        if (core_judged && !finished && case_name != "") begin
            case_running = 1'b1;
            fork
                begin
                    run_case(case_name);
                    case_running = 1'b0;
                end
                if (register_resets_in_case) begin
                    register_resets_during_case();
                end
            join
            if (register_resets_in_case) begin
                note($sformatf("%0d register resets during the case", case_register_resets));
                if (case_register_resets == 0) begin
                    error("no register reset fell inside the case");
                end
            end
        end
        if (stored_frames_check && core_judged && !finished) begin
            check_stored_frames();
        end

        if (test_name == "workload" && !finished) begin
            if (!preview_end_printed || !idle_start_printed) begin
                error("the workload case did not give every window edge");
            end
        end
        if (core_judged) begin
            report_latency();
        end
        end_run();
    end

endmodule
