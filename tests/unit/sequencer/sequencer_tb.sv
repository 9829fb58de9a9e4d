// Input, ring and sequencer bench

`timescale 1ns/1ps

module sequencer_tb #(
    parameter int LANES = 2
);

    localparam int SLOTS = (LANES == 3) ? 3 : 2;
    localparam int LANE_DELAY = 20;
    localparam longint WATCHDOG = 400000;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    logic rst_request = 1'b1;

    always #5 clk = ~clk;

    // Release reset from a flop, as the synchronizer does. Released from the
    // initial block itself, it reaches the gated registers at the same edge
    // in Verilator.
    always @(posedge clk) begin
        rst <= rst_request;
    end

    // Knobs, set by each test
    int stall_percent       = 0;
    int store_ready_percent = 100;
    int take_max            = 48;
    int latency_min         = 300;
    int latency_max         = 350;
    int degenerate_percent  = 0;
    int caught_up_delay_max = 0;

    // Vector link
    logic        vec_valid;
    logic [63:0] vec_data;
    logic        vec_ready;

    // Working set, copied from the staged values at each frame start
    logic        enable;
    logic [8:0]  cfg_cols;
    logic [7:0]  cfg_rows;
    logic [2:0]  cfg_passes;
    logic        cfg_prior;
    int          staged_cols   = 256;
    int          staged_rows   = 192;
    int          staged_passes = 4;
    bit          staged_prior  = 1'b0;

    // Unit connections
    logic                 frame_allow;
    logic                 frame_start;
    logic                 frame_open;
    logic [8:0]           rows_done;
    logic [8:0]           ring_limit_row;
    logic                 wr_valid;
    logic                 wr_ready;
    logic [7:0]           wr_row;
    logic [7:0]           wr_col;
    logic [63:0]          wr_data;
    logic                 event_short_frame;
    logic                 event_dropped_tile;
    logic                 event_flag_error;
    logic                 rd_valid;
    logic [7:0]           rd_row;
    logic [7:0]           rd_col;
    logic [LANES*64-1:0]  rd_data;
    logic [LANES-1:0]     tag_active;
    logic [1:0]           tag_y;
    logic [1:0]           tag_slot;
    logic                 tag_unit;
    logic                 tag_first;
    logic                 tag_last;
    logic [SLOTS*120-1:0] slot_params;
    logic                 acc_ready;
    logic                 pass_done;
    logic [1:0]           pass_done_slot;
    logic                 snap_valid;
    logic [1:0]           snap_slot;
    logic                 snap_take;
    logic                 res_valid;
    logic [1:0]           res_slot;
    logic [119:0]         res_params;
    logic                 res_degenerate;
    logic                 ps_wr_valid;
    logic                 ps_wr_ready;
    logic                 ps_wr_bank;
    logic [7:0]           ps_wr_row;
    logic [127:0]         ps_wr_data;
    logic                 ps_pr_valid;
    logic                 ps_pr_ready;
    logic                 ps_pr_bank;
    logic [7:0]           ps_pr_row;
    logic                 ps_pr_rvalid;
    logic [127:0]         ps_pr_rdata;
    logic                 fit_busy;
    logic                 fit_frame_valid;
    logic                 fit_parity;
    logic [8:0]           rows_retired;
    logic                 event_fallback_row;
    logic                 latency_valid;
    logic [9:0]           latency_cycles;
    logic                 caught_up;

    assign frame_allow = ~fit_busy & caught_up;

    // Units under test
    mfit_input u_input (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .vec_valid         (vec_valid),
        .vec_data          (vec_data),
        .vec_ready         (vec_ready),
        .enable            (enable),
        .cfg_cols          (cfg_cols),
        .cfg_rows          (cfg_rows),
        .frame_allow       (frame_allow),
        .frame_start       (frame_start),
        .frame_open        (frame_open),
        .rows_done         (rows_done),
        .ring_limit_row    (ring_limit_row),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_row            (wr_row),
        .wr_col            (wr_col),
        .wr_data           (wr_data),
        .event_short_frame (event_short_frame),
        .event_dropped_tile(event_dropped_tile),
        .event_flag_error  (event_flag_error)
    );

    mfit_ring #(
        .LANES(LANES)
    ) u_ring (
        .clk     (clk),
        .rst     (rst),
        .scan_en (1'b0),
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

    mfit_sequencer #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) u_sequencer (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .frame_start       (frame_start),
        .cfg_cols          (cfg_cols),
        .cfg_rows          (cfg_rows),
        .cfg_passes        (cfg_passes),
        .cfg_prior         (cfg_prior),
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
        .acc_ready         (acc_ready),
        .pass_done         (pass_done),
        .pass_done_slot    (pass_done_slot),
        .res_valid         (res_valid),
        .res_slot          (res_slot),
        .res_params        (res_params),
        .res_degenerate    (res_degenerate),
        .ps_wr_valid       (ps_wr_valid),
        .ps_wr_ready       (ps_wr_ready),
        .ps_wr_bank        (ps_wr_bank),
        .ps_wr_row         (ps_wr_row),
        .ps_wr_data        (ps_wr_data),
        .ps_pr_valid       (ps_pr_valid),
        .ps_pr_ready       (ps_pr_ready),
        .ps_pr_bank        (ps_pr_bank),
        .ps_pr_row         (ps_pr_row),
        .ps_pr_rvalid      (ps_pr_rvalid),
        .ps_pr_rdata       (ps_pr_rdata),
        .fit_busy          (fit_busy),
        .fit_frame_valid   (fit_frame_valid),
        .fit_parity        (fit_parity),
        .rows_retired      (rows_retired),
        .event_fallback_row(event_fallback_row),
        .latency_valid     (latency_valid),
        .latency_cycles    (latency_cycles)
    );

    // Stand-ins
    stub_accumulator #(
        .DELAY(LANE_DELAY)
    ) u_accumulator (
        .clk           (clk),
        .rst           (rst),
        .rd_valid      (rd_valid),
        .tag_slot      (tag_slot),
        .tag_last      (tag_last),
        .pass_done     (pass_done),
        .pass_done_slot(pass_done_slot),
        .acc_ready     (acc_ready),
        .snap_valid    (snap_valid),
        .snap_slot     (snap_slot),
        .snap_take     (snap_take)
    );

    stub_solver #(
        .SLOTS(SLOTS)
    ) u_solver (
        .clk               (clk),
        .rst               (rst),
        .take_max          (take_max),
        .latency_min       (latency_min),
        .latency_max       (latency_max),
        .degenerate_percent(degenerate_percent),
        .snap_valid        (snap_valid),
        .snap_slot         (snap_slot),
        .snap_take         (snap_take),
        .res_valid         (res_valid),
        .res_slot          (res_slot),
        .res_params        (res_params),
        .res_degenerate    (res_degenerate)
    );

    stub_param_store u_store (
        .clk          (clk),
        .rst          (rst),
        .ready_percent(store_ready_percent),
        .wr_valid     (ps_wr_valid),
        .wr_ready     (ps_wr_ready),
        .wr_bank      (ps_wr_bank),
        .wr_row       (ps_wr_row),
        .wr_data      (ps_wr_data),
        .pr_valid     (ps_pr_valid),
        .pr_ready     (ps_pr_ready),
        .pr_bank      (ps_pr_bank),
        .pr_row       (ps_pr_row),
        .pr_rvalid    (ps_pr_rvalid),
        .pr_rdata     (ps_pr_rdata)
    );

    // Register stand-in
    always @(posedge clk) begin
        if (rst) begin
            cfg_cols   <= 9'd256;
            cfg_rows   <= 8'd192;
            cfg_passes <= 3'd4;
            cfg_prior  <= 1'b0;
        end else if (frame_start) begin
            cfg_cols   <= 9'(staged_cols);
            cfg_rows   <= 8'(staged_rows);
            cfg_passes <= 3'(staged_passes);
            cfg_prior  <= staged_prior;
        end
    end

    // Interpolator stand-in: it latches each new frame after a random wait
    int caught_up_wait;

    always @(posedge clk) begin
        if (rst) begin
            caught_up      <= 1'b1;
            caught_up_wait <= 0;
        end else if (frame_start) begin
            caught_up      <= 1'b0;
            caught_up_wait <= int'($urandom_range(caught_up_delay_max));
        end else if (!caught_up) begin
            if (caught_up_wait == 0) begin
                caught_up <= 1'b1;
            end else begin
                caught_up_wait <= caught_up_wait - 1;
            end
        end
    end

    // Error count and progress
    int errors = 0;
    longint cycle = 0;

    task automatic fail(string text);
        errors++;
        $error("cycle %0d: %s", cycle, text);
        if (errors > 20) begin
            $display("too many errors, stopping");
            $finish;
        end
    endtask

    // Expected input behaviour, run on each accepted tile
    typedef struct {
        int          frame;
        int          row;
        int          col;
        logic [63:0] data;
    } ring_write_t;

    ring_write_t expected_writes[$];

    int model_frames  = 0;
    bit model_open    = 1'b0;
    int model_row;
    int model_col;
    int model_short   = 0;
    int model_dropped = 0;
    int model_flags   = 0;

    int frame_cols[int];
    int frame_rows[int];
    int frame_passes[int];
    bit frame_prior[int];

    function automatic bit tile_usable(logic [63:0] word);
        longint product = longint'(word[39:30]) * longint'(word[59:50]);
        longint square  = longint'($signed(word[49:40])) * longint'($signed(word[49:40]));
        return word[60] && product >= square;
    endfunction

    function automatic void model_write(logic [63:0] data);
        ring_write_t write;
        write.frame = model_frames;
        write.row   = model_row;
        write.col   = model_col;
        write.data  = data;
        expected_writes.push_back(write);
        model_col++;
        if (model_col == frame_cols[model_frames]) begin
            model_col = 0;
            model_row++;
        end
    endfunction

    function automatic void model_fill();
        while (model_row < frame_rows[model_frames]) begin
            model_write(64'b0);
        end
        model_short++;
        model_open = 1'b0;
    endfunction

    function automatic void model_tile(logic [63:0] word);
        bit sof = word[61];
        bit eor = word[62];
        bit eof = word[63];
        bit last_col;
        bit last_position;
        logic [63:0] stored;

        if (model_open && sof) begin
            model_fill();
        end

        if (!model_open) begin
            if (!(sof && enable)) begin
                model_dropped++;
                return;
            end
            model_frames++;
            frame_cols[model_frames]   = staged_cols;
            frame_rows[model_frames]   = staged_rows;
            frame_passes[model_frames] = staged_passes;
            frame_prior[model_frames]  = staged_prior;
            model_open = 1'b1;
            model_row  = 0;
            model_col  = 0;
        end

        last_col      = model_col == frame_cols[model_frames] - 1;
        last_position = last_col && model_row == frame_rows[model_frames] - 1;
        model_flags  += int'(eor != last_col) + int'(eof != last_position);

        stored     = word;
        stored[60] = tile_usable(word);
        model_write(stored);

        if (last_position) begin
            model_open = 1'b0;
        end else if (eof) begin
            model_fill();
        end
    endfunction

    // Vector link driver
    logic [63:0] tile_queue[$];

    always @(posedge clk) begin
        if (rst) begin
            vec_valid <= 1'b0;
            vec_data  <= '0;
        end else begin
            automatic bit free = !vec_valid;
            if (vec_valid && vec_ready) begin
                model_tile(vec_data);
                free = 1'b1;
            end
            if (free) begin
                if (tile_queue.size() > 0 && int'($urandom_range(99)) >= stall_percent) begin
                    vec_valid <= 1'b1;
                    vec_data  <= tile_queue.pop_front();
                end else begin
                    vec_valid <= 1'b0;
                end
            end
        end
    end

    // Fit scoreboard for the frame in the units
    int dut_frame = 0;
    int order_row[$];
    int order_pass[$];
    int rows_written;
    int next_prior_row;
    int prior_rows_expected;
    int retire_next;
    longint retire_cycle[int];

    logic [119:0] reference[int];
    bit           unit_weights[int];
    bit           fallback[int];
    int           results[int];
    int           passes_issued[int];
    int           passes_finished[int];
    logic [119:0] final_set[int];
    bit           final_fallback[int];

    int           slot_row[SLOTS];
    int           slot_pass[SLOTS];
    logic [119:0] slot_reference[SLOTS];
    bit           slot_in_lanes[SLOTS];
    longint       pass_done_cycle[SLOTS];

    bit     in_pass = 1'b0;
    int     pass_row;
    int     pass_slot;
    int     window_row;
    int     window_col;
    int     window_last;

    // Ring contents as written
    logic [63:0] ring_data[8][256];
    int          ring_row[8][256];
    int          ring_frame[8][256];

    // Reads awaiting their data
    bit          read_pending = 1'b0;
    logic [63:0] read_expected[LANES];
    bit          read_active[LANES];

    bit          latency_pending = 1'b0;
    int          latency_expected;

    bit          store_hold = 1'b0;
    logic [7:0]  store_hold_row;
    logic [127:0] store_hold_data;

    bit          allow_before;
    bit          enable_before;
    int          rows_done_before;

    int dut_short    = 0;
    int dut_dropped  = 0;
    int dut_flags    = 0;
    int dut_fallback = 0;
    int model_fallback = 0;
    int total_passes = 0;
    int total_prior_reads = 0;

    function automatic int key(int frame, int row);
        return frame * 256 + row;
    endfunction

    function automatic bit prior_condition(int frame, int row);
        return frame_prior[frame] && frame >= 2 && row < frame_rows[frame - 1];
    endfunction

    function automatic void begin_frame();
        int rows   = frame_rows[dut_frame];
        int passes = frame_passes[dut_frame];

        order_row.delete();
        order_pass.delete();
        for (int base = 0; base < rows; base += SLOTS) begin
            for (int pass = 1; pass <= passes; pass++) begin
                for (int row = base; row < base + SLOTS && row < rows; row++) begin
                    order_row.push_back(row);
                    order_pass.push_back(pass);
                end
            end
        end

        rows_written        = 0;
        next_prior_row      = 0;
        prior_rows_expected = 0;
        retire_next         = 0;
        retire_cycle.delete();
        for (int row = 0; row < rows; row++) begin
            results[row]         = 0;
            passes_issued[row]   = 0;
            passes_finished[row] = 0;
            if (prior_condition(dut_frame, row)) begin
                prior_rows_expected++;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!rst) begin
            automatic int cols   = frame_cols.exists(dut_frame) ? frame_cols[dut_frame] : 0;
            automatic int rows   = frame_rows.exists(dut_frame) ? frame_rows[dut_frame] : 0;
            automatic int passes = frame_passes.exists(dut_frame) ? frame_passes[dut_frame] : 0;

            cycle++;
            if (cycle > WATCHDOG) begin
                fail($sformatf("watchdog: frame %0d of %0d, fit_busy %b, rows_retired %0d, frame_open %b, rows_done %0d, model open %b, %0d writes and %0d tiles waiting, vec_valid %b vec_ready %b, enable %b, frame_allow %b",
                               dut_frame, model_frames, fit_busy, rows_retired, frame_open, rows_done,
                               model_open, expected_writes.size(), tile_queue.size(), vec_valid, vec_ready,
                               enable, frame_allow));
                $finish;
            end

            // Frame start
            if (frame_start) begin
                if (!allow_before || !enable_before) begin
                    fail("frame started without enable and frame_allow");
                end
                dut_frame++;
                if (dut_frame > model_frames) begin
                    fail("frame started that the model did not start");
                end
                begin_frame();
                $display("cycle %0d: frame %0d starts, %0d x %0d tiles, %0d passes, prior %0d",
                         cycle, dut_frame, frame_cols[dut_frame], frame_rows[dut_frame],
                         frame_passes[dut_frame], frame_prior[dut_frame]);
            end
            allow_before  = frame_allow;
            enable_before = enable;

            if (dut_frame > 0 && !frame_start) begin
                if (fit_parity !== 1'(dut_frame % 2) || fit_frame_valid !== 1'b1) begin
                    fail($sformatf("fit_parity %b fit_frame_valid %b in frame %0d",
                                   fit_parity, fit_frame_valid, dut_frame));
                end
            end

            // Ring writes
            if (wr_valid && {1'b0, wr_row} >= ring_limit_row) begin
                fail($sformatf("write offered to row %0d with ring_limit_row %0d", wr_row, ring_limit_row));
            end
            if (wr_valid && wr_ready) begin
                automatic ring_write_t expected;
                automatic int old_row = int'(wr_row) - 8;
                if (expected_writes.size() == 0) begin
                    fail($sformatf("unexpected ring write row %0d col %0d", wr_row, wr_col));
                end else begin
                    expected = expected_writes.pop_front();
                    if (expected.frame != dut_frame || expected.row != int'(wr_row)
                        || expected.col != int'(wr_col) || expected.data !== wr_data) begin
                        fail($sformatf("ring write frame %0d row %0d col %0d data %h, expected frame %0d row %0d col %0d data %h",
                                       dut_frame, wr_row, wr_col, wr_data,
                                       expected.frame, expected.row, expected.col, expected.data));
                    end
                end
                if (!frame_open) begin
                    fail("ring write with no frame open");
                end

                // Every row that reads the old row must have issued its passes
                for (int row = old_row - 1; row <= old_row + 1; row++) begin
                    if (old_row >= 0 && row >= 0 && row < rows && passes_finished[row] != passes) begin
                        fail($sformatf("row %0d overwrites row %0d, which row %0d still needs",
                                       wr_row, old_row, row));
                    end
                end

                ring_data[wr_row % 8][wr_col]  = wr_data;
                ring_row[wr_row % 8][wr_col]   = int'(wr_row);
                ring_frame[wr_row % 8][wr_col] = dut_frame;
                if (int'(wr_col) == cols - 1) begin
                    rows_written++;
                end
            end

            if (!frame_start && (int'(rows_done) > rows_written || int'(rows_done) < rows_done_before)) begin
                fail($sformatf("rows_done %0d with %0d rows written", rows_done, rows_written));
            end
            rows_done_before = frame_start ? 0 : int'(rows_done);

            // Read data of the previous cycle's issue
            if (read_pending) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (read_active[lane] && rd_data[lane*64 +: 64] !== read_expected[lane]) begin
                        fail($sformatf("lane %0d read %h, expected %h", lane, rd_data[lane*64 +: 64],
                                       read_expected[lane]));
                    end
                end
            end
            read_pending = 1'b0;

            // Issue
            if (rd_valid) begin
                if (tag_first) begin
                    automatic int y   = int'($signed(tag_y));
                    automatic int row = int'(rd_row) - y;
                    automatic int pass;
                    if (in_pass) begin
                        fail("pass started before the last one ended");
                    end
                    if (order_row.size() == 0) begin
                        fail($sformatf("extra pass of row %0d", row));
                    end else begin
                        pass = order_pass.pop_front();
                        if (order_row.pop_front() != row) begin
                            fail($sformatf("pass of row %0d out of order", row));
                        end
                    end
                    if (int'(tag_slot) != row % SLOTS) begin
                        fail($sformatf("row %0d in slot %0d", row, tag_slot));
                    end
                    if (passes_issued[row] + 1 != pass || results[row] != passes_issued[row]) begin
                        fail($sformatf("row %0d pass %0d started with %0d passes issued and %0d solved",
                                       row, pass, passes_issued[row], results[row]));
                    end
                    if (int'(rows_done) < ((row + 2 < rows) ? row + 2 : rows)) begin
                        fail($sformatf("row %0d started with rows_done %0d", row, rows_done));
                    end

                    // Reference set of pass 1
                    if (pass == 1) begin
                        if (prior_condition(dut_frame, row) && !final_fallback[key(dut_frame - 1, row)]) begin
                            reference[row]    = final_set[key(dut_frame - 1, row)];
                            unit_weights[row] = 1'b0;
                        end else begin
                            reference[row]    = '0;
                            unit_weights[row] = 1'b1;
                        end
                        fallback[row] = 1'b0;
                        if (prior_condition(dut_frame, row) && next_prior_row <= row) begin
                            fail($sformatf("row %0d started before its prior read", row));
                        end
                    end
                    if (tag_unit !== (pass == 1 && unit_weights[row])) begin
                        fail($sformatf("row %0d pass %0d tag_unit %b", row, pass, tag_unit));
                    end

                    in_pass     = 1'b1;
                    pass_row    = row;
                    pass_slot   = int'(tag_slot);
                    window_row  = (row == 0) ? 0 : row - 1;
                    window_col  = 0;
                    window_last = (row == rows - 1) ? row : row + 1;
                    slot_row[pass_slot]       = row;
                    slot_pass[pass_slot]      = pass;
                    slot_reference[pass_slot] = reference[row];
                    slot_in_lanes[pass_slot]  = 1'b1;
                    passes_issued[row]++;
                    total_passes++;
                end else if (tag_first !== 1'b0) begin
                    fail("tag_first unknown");
                end

                if (!in_pass) begin
                    fail("issue outside a pass");
                end else begin
                    automatic bit last = window_row == window_last && window_col + LANES >= cols;
                    if (int'(rd_row) != window_row || int'(rd_col) != window_col
                        || int'($signed(tag_y)) != window_row - pass_row || int'(tag_slot) != pass_slot
                        || tag_last !== last) begin
                        fail($sformatf("issue row %0d col %0d y %0d slot %0d last %b, expected row %0d col %0d y %0d slot %0d last %b",
                                       rd_row, rd_col, $signed(tag_y), tag_slot, tag_last,
                                       window_row, window_col, window_row - pass_row, pass_slot, last));
                    end
                    if (slot_params[pass_slot*120 +: 120] !== slot_reference[pass_slot]) begin
                        fail($sformatf("slot %0d reference set %h, expected %h", pass_slot,
                                       slot_params[pass_slot*120 +: 120], slot_reference[pass_slot]));
                    end
                    for (int lane = 0; lane < LANES; lane++) begin
                        automatic int column = window_col + lane;
                        automatic bit active = column < cols;
                        if (tag_active[lane] !== active) begin
                            fail($sformatf("lane %0d active %b at column %0d", lane, tag_active[lane], column));
                        end
                        read_active[lane] = active;
                        if (active) begin
                            if (ring_row[window_row % 8][column] != window_row
                                || ring_frame[window_row % 8][column] != dut_frame) begin
                                fail($sformatf("row %0d col %0d read from the ring before it was written",
                                               window_row, column));
                            end
                            read_expected[lane] = ring_data[window_row % 8][column];
                        end
                    end
                    read_pending = 1'b1;

                    if (last) begin
                        in_pass = 1'b0;
                        passes_finished[pass_row]++;
                    end else if (window_col + LANES >= cols) begin
                        window_col = 0;
                        window_row++;
                    end else begin
                        window_col += LANES;
                    end
                end
            end else if (tag_first === 1'b1) begin
                fail("tag_first without rd_valid");
            end

            // Pass done: the set must not have moved while the tiles were in the lanes
            if (pass_done) begin
                automatic int slot = int'(pass_done_slot);
                if (!slot_in_lanes[slot]) begin
                    fail($sformatf("pass_done for slot %0d with no pass", slot));
                end
                if (slot_params[slot*120 +: 120] !== slot_reference[slot]) begin
                    fail($sformatf("slot %0d set changed during its pass", slot));
                end
                slot_in_lanes[slot]   = 1'b0;
                pass_done_cycle[slot] = cycle;
            end

            // Latency report of the previous cycle's result
            if (latency_pending) begin
                if (!latency_valid || int'(latency_cycles) != latency_expected) begin
                    fail($sformatf("latency_valid %b latency_cycles %0d, expected %0d",
                                   latency_valid, latency_cycles, latency_expected));
                end
            end else if (latency_valid) begin
                fail("latency_valid without a result");
            end
            latency_pending = 1'b0;

            // Solve results
            if (res_valid) begin
                automatic int slot = int'(res_slot);
                automatic int row  = slot_row[slot];
                automatic longint latency = cycle - pass_done_cycle[slot] + 3;
                results[row]++;
                if (results[row] != slot_pass[slot]) begin
                    fail($sformatf("result for row %0d pass %0d out of step", row, slot_pass[slot]));
                end
                if (!res_degenerate) begin
                    reference[row] = res_params;
                end
                fallback[row] = res_degenerate;
                if (results[row] == passes) begin
                    final_set[key(dut_frame, row)]      = reference[row];
                    final_fallback[key(dut_frame, row)] = fallback[row];
                    if (fallback[row]) begin
                        model_fallback++;
                    end
                end
                latency_pending  = 1'b1;
                latency_expected = (latency > 1023) ? 1023 : int'(latency);
                slot_reference[slot] = reference[row];
            end

            // Prior reads
            if (ps_pr_valid && ps_pr_ready) begin
                if (next_prior_row >= prior_rows_expected || int'(ps_pr_row) != next_prior_row
                    || ps_pr_bank !== 1'((dut_frame + 1) % 2)) begin
                    fail($sformatf("prior read bank %b row %0d, expected row %0d of %0d", ps_pr_bank,
                                   ps_pr_row, next_prior_row, prior_rows_expected));
                end
                next_prior_row++;
                total_prior_reads++;
            end

            // Store writes hold until taken, and retire in row order
            if (store_hold && (!ps_wr_valid || ps_wr_row != store_hold_row || ps_wr_data !== store_hold_data)) begin
                fail("store write changed before it was taken");
            end
            store_hold      = ps_wr_valid && !ps_wr_ready;
            store_hold_row  = ps_wr_row;
            store_hold_data = ps_wr_data;

            if (ps_wr_valid && ps_wr_ready) begin
                automatic int row = retire_next;
                automatic logic [127:0] expected = {7'b0, fallback[row], reference[row]};
                if (int'(ps_wr_row) != row || ps_wr_bank !== 1'(dut_frame % 2) || results[row] != passes
                    || ps_wr_data !== expected) begin
                    fail($sformatf("store write bank %b row %0d data %h, expected row %0d data %h after %0d of %0d solves",
                                   ps_wr_bank, ps_wr_row, ps_wr_data, row, expected, results[row], passes));
                end
                retire_cycle[row] = cycle;
                retire_next++;
            end

            if (!frame_start && (int'(rows_retired) > retire_next || int'(rows_retired) + 1 < retire_next)) begin
                fail($sformatf("rows_retired %0d after %0d store writes", rows_retired, retire_next));
            end
            if (dut_frame > 0 && !frame_start && fit_busy !== (int'(rows_retired) != rows)) begin
                fail($sformatf("fit_busy %b with %0d of %0d rows retired", fit_busy, rows_retired, rows));
            end

            // Events
            dut_short    += int'(event_short_frame);
            dut_dropped  += int'(event_dropped_tile);
            dut_flags    += int'(event_flag_error);
            dut_fallback += int'(event_fallback_row);
        end
    end

    // Test steps
    function automatic logic [63:0] random_tile(bit sof, bit eor, bit eof);
        logic [63:0] word;
        logic [9:0]  xx = 10'($urandom);
        logic [9:0]  yy = 10'($urandom);
        logic [9:0]  xy = 10'($urandom);
        int          kind = int'($urandom_range(9));
        int          root_x = int'($urandom_range(22));
        int          root_y = int'($urandom_range(22));
        int          sign = $urandom_range(1) ? -1 : 1;

        // Put a fifth of the tiles exactly on the usable boundary and a tenth
        // just past it
        if (kind < 2) begin
            xx = 10'(root_x * root_x);
            yy = 10'(root_y * root_y);
            xy = 10'(sign * root_x * root_y);
        end else if (kind == 2) begin
            xx = 10'(root_x * root_x);
            yy = 10'(root_y * root_y);
            xy = 10'(sign * (root_x * root_y + 1));
        end else if (kind < 6) begin
            xy = 10'($signed(4'($urandom)));
        end
        word[14:0]  = 15'($urandom);
        word[29:15] = 15'($urandom);
        word[39:30] = xx;
        word[49:40] = xy;
        word[59:50] = yy;
        word[60]    = $urandom_range(99) < 85;
        word[61]    = sof;
        word[62]    = eor;
        word[63]    = eof;
        return word;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Wait until every queued tile has been taken and every frame the model
    // started has started in the units
    task automatic wait_link_idle();
        while (tile_queue.size() > 0 || vec_valid || dut_frame != model_frames
               || dut_dropped != model_dropped) begin
            @(posedge clk);
        end
    endtask

    task automatic stage(int cols, int rows, int passes, bit prior);
        wait_link_idle();
        staged_cols   = cols;
        staged_rows   = rows;
        staged_passes = passes;
        staged_prior  = prior;
    endtask

    // Queue the first count tiles of a frame with correct flags; the last
    // queued tile carries eof when early_eof is set
    task automatic queue_frame(int cols, int rows, int passes, bit prior, int count = -1,
                               bit early_eof = 1'b0);
        int total = cols * rows;
        stage(cols, rows, passes, prior);
        if (count < 0) begin
            count = total;
        end
        for (int index = 0; index < count; index++) begin
            automatic int col = index % cols;
            automatic bit eof = (index == total - 1) || (early_eof && index == count - 1);
            tile_queue.push_back(random_tile(index == 0, col == cols - 1, eof));
        end
    endtask

    task automatic queue_tile(bit sof, bit eor, bit eof);
        tile_queue.push_back(random_tile(sof, eor, eof));
    endtask

    task automatic set_enable(bit value);
        wait_link_idle();
        wait_cycles(4);
        enable = value;
    endtask

    // An early eof must close its frame without help from a later sof
    task automatic expect_closed();
        int wait_count = 0;
        wait_link_idle();
        while ((expected_writes.size() > 0 || frame_open) && wait_count < 20000) begin
            @(posedge clk);
            wait_count++;
        end
        if (frame_open) begin
            fail("frame still open after its early eof");
        end
    endtask

    task automatic finish_frames();
        wait_link_idle();
        while (model_open || dut_frame != model_frames || fit_busy || frame_open
               || expected_writes.size() > 0) begin
            @(posedge clk);
        end
        wait_cycles(LANE_DELAY + latency_max + 20);
    endtask

    // Tests
    task automatic test_frames();
        int started;

        stall_percent       = 30;
        store_ready_percent = 80;
        degenerate_percent  = 20;
        caught_up_delay_max = 400;

        $display("tiles before the first sof");
        repeat (5) queue_tile(1'b0, 1'b0, 1'b0);
        queue_frame(6, 3, 1, 1'b0);

        $display("short frame closed by sof");
        queue_frame(7, 4, 2, 1'b1, 10);
        queue_frame(5, 3, 1, 1'b1);

        $display("early eof in mid-row and at a row end");
        queue_frame(8, 4, 1, 1'b0, 13, 1'b1);
        expect_closed();
        stage(6, 4, 2, 1'b1);
        for (int index = 0; index < 12; index++) begin
            queue_tile(index == 0, index % 6 == 5, index == 11);
        end
        expect_closed();

        $display("sof and eof on one tile");
        stage(4, 3, 1, 1'b0);
        queue_tile(1'b1, 1'b0, 1'b1);
        expect_closed();

        $display("long row and a stray eor");
        stage(5, 3, 2, 1'b0);
        for (int index = 0; index < 15; index++) begin
            queue_tile(index == 0, (index % 5 == 4 && index != 4) || index == 1, index == 14);
        end

        $display("missing eof, then tiles outside a frame");
        stage(3, 3, 1, 1'b1);
        for (int index = 0; index < 9; index++) begin
            queue_tile(index == 0, index % 3 == 2, 1'b0);
        end
        repeat (3) queue_tile(1'b0, 1'b0, 1'b0);

        $display("two flag errors on one tile");
        stage(4, 2, 1, 1'b0);
        queue_tile(1'b1, 1'b0, 1'b0);
        queue_tile(1'b0, 1'b1, 1'b1);

        $display("frame while disabled");
        set_enable(1'b0);
        queue_frame(4, 2, 1, 1'b0);
        set_enable(1'b1);

        $display("disabled during an open frame");
        queue_frame(6, 3, 2, 1'b0);
        started = dut_frame + 1;
        while (dut_frame < started) begin
            @(posedge clk);
        end
        wait_cycles(3);
        enable = 1'b0;
        wait_link_idle();
        queue_frame(4, 2, 1, 1'b0);
        set_enable(1'b1);

        $display("closing frame");
        queue_frame(9, 5, 3, 1'b1);
    endtask

    task automatic test_passes();
        stall_percent       = 10;
        store_ready_percent = 70;
        degenerate_percent  = 30;
        caught_up_delay_max = 200;

        queue_frame(10, 5, 4, 1'b0);
        queue_frame(10, 5, 4, 1'b1);
        queue_frame(12, 7, 3, 1'b1);
        queue_frame(9, 3, 2, 1'b1);
        queue_frame(2, 2, 4, 1'b1);
        queue_frame(256, 2, 2, 1'b1);
        queue_frame(3, 6, 4, 1'b1);
        queue_frame(70, 4, 3, 1'b1);
    endtask

    task automatic test_geometry();
        stall_percent       = 5;
        store_ready_percent = 90;
        degenerate_percent  = 10;
        caught_up_delay_max = 50;

        queue_frame(2, 192, 1, 1'b0);
        queue_frame(2, 192, 1, 1'b1);
        queue_frame(256, 2, 2, 1'b1);
        queue_frame(3, 5, 4, 1'b1);
        queue_frame(256, 3, 1, 1'b1);
    endtask

    task automatic test_random();
        stall_percent       = 20;
        store_ready_percent = 75;
        degenerate_percent  = 25;
        caught_up_delay_max = 300;

        for (int frame = 0; frame < 12; frame++) begin
            automatic int cols   = 2 + int'($urandom_range(62));
            automatic int rows   = 2 + int'($urandom_range(10));
            automatic int passes = 1 + int'($urandom_range(3));
            automatic bit prior  = 1'($urandom_range(1));
            automatic int kind   = int'($urandom_range(9));
            automatic int count  = 1 + int'($urandom_range(cols * rows - 2));
            // A frame cut short without eof stays open until the next sof
            if (kind == 0 && frame < 11) begin
                queue_frame(cols, rows, passes, prior, count);
            end else if (kind == 1) begin
                queue_frame(cols, rows, passes, prior, count, 1'b1);
            end else begin
                queue_frame(cols, rows, passes, prior);
            end
        end
    endtask

    // Offer few tiles, so that passes wait on rows_done
    task automatic test_starved();
        stall_percent       = 95;
        store_ready_percent = 90;
        degenerate_percent  = 20;
        caught_up_delay_max = 100;

        for (int frame = 0; frame < 6; frame++) begin
            automatic int cols   = 8 + int'($urandom_range(32));
            automatic int rows   = 3 + int'($urandom_range(5));
            automatic int passes = 1 + int'($urandom_range(1));
            queue_frame(cols, rows, passes, 1'($urandom_range(1)));
        end
    endtask

    task automatic test_rate();
        // Measure between rows 6 and 18, which sit at the same place in their
        // group of rows in flight for two and three slots
        localparam int ROWS  = 22;
        localparam int FIRST = 6;
        localparam int LAST  = 18;
        int limit;
        longint period;

        stall_percent       = 0;
        store_ready_percent = 100;
        degenerate_percent  = 0;
        caught_up_delay_max = 0;
        latency_min         = 350;
        latency_max         = 350;

        queue_frame(256, ROWS, 4, 1'b0);
        finish_frames();

        period = (retire_cycle[LAST] - retire_cycle[FIRST]) / (LAST - FIRST);
        limit  = 3600 / LANES;
        $display("RATE lanes %0d: %0d cycles per row over rows %0d to %0d, limit %0d", LANES, period,
                 FIRST, LAST, limit);
        if (period > limit) begin
            fail($sformatf("row period %0d over %0d", period, limit));
        end
    endtask

    initial begin
        string test;

        vec_valid = 1'b0;
        enable    = 1'b1;
        if (!$value$plusargs("test=%s", test)) begin
            test = "frames";
        end
        $display("test %s, LANES %0d, SLOTS %0d", test, LANES, SLOTS);

        repeat (4) @(posedge clk);
        rst_request <= 1'b0;
        @(posedge clk);

        case (test)
            "frames":   test_frames();
            "passes":   test_passes();
            "geometry": test_geometry();
            "random":   test_random();
            "starved":  test_starved();
            "rate":     test_rate();
            default:    fail($sformatf("unknown test %s", test));
        endcase
        finish_frames();

        // Totals
        if (order_row.size() != 0) begin
            fail($sformatf("%0d passes never issued", order_row.size()));
        end
        if (next_prior_row != prior_rows_expected) begin
            fail($sformatf("%0d of %0d prior reads", next_prior_row, prior_rows_expected));
        end
        if (dut_short != model_short || dut_dropped != model_dropped || dut_flags != model_flags
            || dut_fallback != model_fallback) begin
            fail($sformatf("events short %0d dropped %0d flag %0d fallback %0d, expected %0d %0d %0d %0d",
                           dut_short, dut_dropped, dut_flags, dut_fallback,
                           model_short, model_dropped, model_flags, model_fallback));
        end
        $display("%0d frames, %0d passes, %0d prior reads, %0d short, %0d dropped, %0d flag errors, %0d fallback rows, %0d cycles",
                 dut_frame, total_passes, total_prior_reads, dut_short, dut_dropped, dut_flags,
                 dut_fallback, cycle);

        if (errors == 0) begin
            $display("PASS %s lanes %0d", test, LANES);
        end else begin
            $display("FAIL %s lanes %0d: %0d errors", test, LANES, errors);
        end
        $finish;
    end

endmodule
