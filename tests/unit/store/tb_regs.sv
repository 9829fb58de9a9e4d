// Register port and register block testbench

module tb_regs #(
    parameter int    LANES = 2,
    parameter string TEST = "reset_values",
    parameter int    CORE_HALF_PS = 450,
    parameter int    REG_HALF_PS = 2500,
    parameter int    REG_PHASE_PS = 0,
    parameter int    ACCESSES = 200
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

    // Clocks and resets
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic scan_en = 1'b0;
    bit   clocks_on = 1'b0;

    initial begin
        wait (clocks_on);
        forever #(CORE_HALF_PS) clk = ~clk;
    end

    initial begin
        wait (clocks_on);
        #(REG_PHASE_PS);
        forever #(REG_HALF_PS) reg_clk = ~reg_clk;
    end

    // Design
    logic         core_rst;
    logic         reg_rst;
    logic         reg_req;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         xfer_req;
    logic         xfer_write;
    logic [11:0]  xfer_addr;
    logic [31:0]  xfer_wdata;
    logic         xfer_done;
    logic [31:0]  xfer_rdata;

    logic         enable;
    logic [8:0]   cfg_cols;
    logic [7:0]   cfg_rows;
    logic [2:0]   cfg_passes;
    logic [15:0]  cfg_wscale;
    logic         cfg_prior;
    logic         frame_start;
    logic         frame_open;
    logic         fit_busy;
    logic         beats_pending;
    logic         table_wr;
    logic [5:0]   table_wr_index;
    logic [12:0]  table_wr_data;
    logic [5:0]   table_rd_index;
    logic [12:0]  table_stg_rdata;
    logic [12:0]  table_wrk_rdata;
    logic         table_copy;
    logic         event_short_frame;
    logic         event_dropped_tile;
    logic         event_flag_error;
    logic         event_fallback_row;
    logic         latency_valid;
    logic [9:0]   latency_cycles;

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

    mfit_reset_sync u_core_reset (
        .clk     (clk),
        .rst_n_in(rst_n),
        .rst     (core_rst)
    );

    mfit_reset_sync u_reg_reset (
        .clk     (reg_clk),
        .rst_n_in(reg_rst_n),
        .rst     (reg_rst)
    );

    logic         reg_side_up;

    mfit_sync u_reg_side_sync (
        .clk     (clk),
        .rst     (core_rst),
        .async_in(reg_rst_n),
        .sync_out(reg_side_up)
    );

    mfit_reg_port u_reg_port (
        .reg_clk   (reg_clk),
        .reg_rst   (reg_rst),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .xfer_req  (xfer_req),
        .xfer_write(xfer_write),
        .xfer_addr (xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_done (xfer_done),
        .xfer_rdata(xfer_rdata)
    );

    mfit_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .reg_side_up       (reg_side_up),
        .xfer_req          (xfer_req),
        .xfer_write        (xfer_write),
        .xfer_addr         (xfer_addr),
        .xfer_wdata        (xfer_wdata),
        .xfer_done         (xfer_done),
        .xfer_rdata        (xfer_rdata),
        .enable            (enable),
        .cfg_cols          (cfg_cols),
        .cfg_rows          (cfg_rows),
        .cfg_passes        (cfg_passes),
        .cfg_wscale        (cfg_wscale),
        .cfg_prior         (cfg_prior),
        .frame_start       (frame_start),
        .frame_open        (frame_open),
        .fit_busy          (fit_busy),
        .beats_pending     (beats_pending),
        .table_wr          (table_wr),
        .table_wr_index    (table_wr_index),
        .table_wr_data     (table_wr_data),
        .table_rd_index    (table_rd_index),
        .table_stg_rdata   (table_stg_rdata),
        .table_wrk_rdata   (table_wrk_rdata),
        .table_copy        (table_copy),
        .event_short_frame (event_short_frame),
        .event_dropped_tile(event_dropped_tile),
        .event_flag_error  (event_flag_error),
        .event_fallback_row(event_fallback_row),
        .latency_valid     (latency_valid),
        .latency_cycles    (latency_cycles),
        .ps_rd_valid       (rr_valid),
        .ps_rd_ready       (rr_ready),
        .ps_rd_bank        (rr_bank),
        .ps_rd_row         (rr_row),
        .ps_rd_rvalid      (rr_rvalid),
        .ps_rd_rdata       (rr_rdata)
    );

    mfit_param_store u_store (
        .clk      (clk),
        .rst      (core_rst),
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

    // Weight table as the contract between units defines it
    logic [12:0] table_staging [64];
    logic [12:0] table_working [64];

    always @(posedge clk) begin
        if (core_rst) begin
            for (int i = 0; i < 64; i++) begin
                table_staging[i] <= 13'd4096;
                table_working[i] <= 13'd4096;
            end
        end else begin
            if (table_wr) begin
                table_staging[table_wr_index] <= (table_wr_data > 13'd4096) ? 13'd4096 : table_wr_data;
            end
            if (table_copy) begin
                for (int i = 0; i < 64; i++) begin
                    table_working[i] <= table_staging[i];
                end
            end
        end
    end

    assign table_stg_rdata = table_staging[table_rd_index];
    assign table_wrk_rdata = table_working[table_rd_index];

    // Bench state
    int           errors;
    int           core_cycle;
    int           env_events;
    int           env_frames;
    int           env_contention;
    int           env_latency;
    int           trigger_frame_start;
    int           trigger_event;
    int           trigger_latency;
    logic [9:0]   trigger_latency_value;
    int           manual_frame_start;
    int           manual_short_frame;
    int           manual_latency[$];
    logic [127:0] shadow [2][256];
    logic         shadow_written [2][256];
    logic         prefill_done;
    int           prefill_index;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // Core environment: events, frame starts and store traffic
    always @(posedge clk) begin
        core_cycle++;
        frame_start        <= 1'b0;
        event_short_frame  <= 1'b0;
        event_dropped_tile <= 1'b0;
        event_flag_error   <= 1'b0;
        event_fallback_row <= 1'b0;
        latency_valid      <= 1'b0;

        if (env_events > 0) begin
            event_short_frame  <= (random_range(0, 99) < env_events);
            event_dropped_tile <= (random_range(0, 99) < env_events);
            event_flag_error   <= (random_range(0, 99) < env_events);
            event_fallback_row <= (random_range(0, 99) < env_events);
            frame_open         <= random32()[0];
            fit_busy           <= random32()[0];
            beats_pending      <= random32()[0];
        end
        if (env_latency > 0 && random_range(0, 99) < env_latency) begin
            latency_valid  <= 1'b1;
            latency_cycles <= 10'(random_range(0, 1023));
        end
        if (env_frames > 0 && random_range(0, 999) < env_frames) begin
            frame_start <= 1'b1;
        end
        if (manual_frame_start > 0) begin
            frame_start <= 1'b1;
            manual_frame_start--;
        end
        if (manual_short_frame > 0) begin
            event_short_frame <= 1'b1;
            manual_short_frame--;
        end
        if (manual_latency.size() > 0) begin
            latency_valid  <= 1'b1;
            latency_cycles <= 10'(manual_latency.pop_front());
        end

        // Put a request of the environment into the cycle in which the access is carried out
        if (u_regs.waiting_q && u_regs.req_sync && !core_rst) begin
            if (trigger_frame_start > 0) begin
                frame_start <= 1'b1;
                trigger_frame_start--;
            end
            if (trigger_event > 0) begin
                event_short_frame  <= 1'b1;
                event_dropped_tile <= 1'b1;
                event_flag_error   <= 1'b1;
                event_fallback_row <= 1'b1;
                trigger_event--;
            end
            if (trigger_latency > 0) begin
                latency_valid  <= 1'b1;
                latency_cycles <= trigger_latency_value;
                trigger_latency--;
            end
        end

        // Store: fill both banks, then random traffic
        if (wr_valid && wr_ready) begin
            shadow[wr_bank][wr_row]         = wr_data;
            shadow_written[wr_bank][wr_row] = 1'b1;
        end
        if (!core_rst && !prefill_done) begin
            wr_valid <= 1'b1;
            wr_bank  <= prefill_index[8];
            wr_row   <= prefill_index[7:0];
            wr_data  <= {random32(), random32(), random32(), random32()};
            prefill_index++;
            if (prefill_index == 512) prefill_done = 1'b1;
        end else if (env_contention > 0) begin
            wr_valid <= (random_range(0, 99) < env_contention);
            wr_bank  <= random32()[0];
            wr_row   <= 8'(random_range(0, 15));
            wr_data  <= {random32(), random32(), random32(), random32()};
            pr_valid <= (random_range(0, 99) < env_contention);
            pr_bank  <= random32()[0];
            pr_row   <= 8'(random_range(0, 15));
            ir_valid <= (random_range(0, 99) < env_contention);
            ir_bank  <= random32()[0];
            ir_row   <= 8'(random_range(0, 15));
        end else begin
            wr_valid <= 1'b0;
            pr_valid <= 1'b0;
            ir_valid <= 1'b0;
        end
    end

    // Reference model of the register block, from the interface document
    logic [11:0] host_addr;
    logic        host_write;
    logic [31:0] host_wdata;
    int          host_executions;
    logic [31:0] host_expected[$];

    logic        model_ctrl;
    logic        model_pending;
    logic [4:0]  model_error;
    logic [8:0]  model_stg_cols;
    logic [7:0]  model_stg_rows;
    logic [2:0]  model_stg_passes;
    logic [15:0] model_stg_wscale;
    logic        model_stg_prior;
    logic [8:0]  model_wrk_cols;
    logic [7:0]  model_wrk_rows;
    logic [2:0]  model_wrk_passes;
    logic [15:0] model_wrk_wscale;
    logic        model_wrk_prior;
    logic [12:0] model_stg_table [64];
    logic [12:0] model_wrk_table [64];
    logic [15:0] model_count [5];
    logic [4:0]  model_count_event;
    logic [4:0]  model_count_clear;
    logic [9:0]  model_latency_max;
    logic        param_outstanding;

    task automatic model_reset();
        model_ctrl        = 1'b0;
        model_pending     = 1'b0;
        model_error       = '0;
        model_stg_cols    = 9'd256;
        model_stg_rows    = 8'd192;
        model_stg_passes  = 3'd4;
        model_stg_wscale  = 16'h0100;
        model_stg_prior   = 1'b0;
        model_wrk_cols    = 9'd256;
        model_wrk_rows    = 8'd192;
        model_wrk_passes  = 3'd4;
        model_wrk_wscale  = 16'h0100;
        model_wrk_prior   = 1'b0;
        for (int i = 0; i < 64; i++) begin
            model_stg_table[i] = 13'd4096;
            model_wrk_table[i] = 13'd4096;
        end
        for (int i = 0; i < 5; i++) begin
            model_count[i] = '0;
        end
        model_count_event = '0;
        model_count_clear = '0;
        model_latency_max = '0;
        param_outstanding = 1'b0;
    endtask

    function automatic logic [31:0] model_read(logic [11:0] addr);
        case (addr)
            12'h000: return 32'h4D46_4954;
            12'h001: return 32'(LANES);
            12'h002: return {31'd0, model_ctrl};
            12'h003: return {31'd0, model_pending};
            12'h004: return {28'd0, model_pending, beats_pending, fit_busy, frame_open};
            12'h005: return {27'd0, model_error};
            12'h008: return {8'd0, model_stg_rows, 7'd0, model_stg_cols};
            12'h009: return {29'd0, model_stg_passes};
            12'h00A: return {16'd0, model_stg_wscale};
            12'h00B: return {31'd0, model_stg_prior};
            12'h010: return {8'd0, model_wrk_rows, 7'd0, model_wrk_cols};
            12'h011: return {29'd0, model_wrk_passes};
            12'h012: return {16'd0, model_wrk_wscale};
            12'h013: return {31'd0, model_wrk_prior};
            12'h020, 12'h021, 12'h022, 12'h023, 12'h024: return {16'd0, model_count[addr - 12'h020]};
            12'h025: return {22'd0, model_latency_max};
            default: begin
                if (addr >= 12'h040 && addr <= 12'h07F) return {19'd0, model_stg_table[addr[5:0]]};
                if (addr >= 12'h080 && addr <= 12'h0BF) return {19'd0, model_wrk_table[addr[5:0]]};
                return 32'd0;
            end
        endcase
    endfunction

    function automatic bit staging_address(logic [11:0] addr);
        return (addr >= 12'h008 && addr <= 12'h00B) || (addr >= 12'h040 && addr <= 12'h07F);
    endfunction

    always @(posedge clk) begin
        logic       pending_before;
        logic       commit_refused;
        logic       staging_refused;
        logic [4:0] error_clear;
        logic [4:0] clear_now;
        logic       latency_clear;

        if (core_rst !== 1'b0) begin
            model_reset();
        end else begin

            // Working set outputs
            if ({enable, cfg_cols, cfg_rows, cfg_passes, cfg_wscale, cfg_prior}
                !== {model_ctrl, model_wrk_cols, model_wrk_rows, model_wrk_passes, model_wrk_wscale, model_wrk_prior})
                fail("working set outputs differ from the model");

            pending_before  = model_pending;
            commit_refused  = 1'b0;
            staging_refused = 1'b0;
            error_clear     = '0;
            clear_now       = '0;
            latency_clear   = 1'b0;

            // PARAM read data is the word as it is when the read is granted
            if (rr_valid && rr_ready) begin
                if (!param_outstanding) fail("register read of the store without a PARAM access");
                if (!shadow_written[host_addr[10]][host_addr[9:2]]) fail("PARAM read of a row never written");
                host_expected.push_back(shadow[host_addr[10]][host_addr[9:2]][host_addr[1:0] * 32 +: 32]);
                param_outstanding = 1'b0;
            end

            // The access, carried out in this cycle
            if (u_regs.access_q) begin
                host_executions++;
                if (!host_write && host_addr[11]) begin
                    param_outstanding = 1'b1;
                end else if (!host_write) begin
                    host_expected.push_back(model_read(host_addr));
                end else begin
                    if (host_addr == 12'h002) model_ctrl = host_wdata[0];
                    if (host_addr == 12'h003 && host_wdata[0] && !pending_before) begin
                        if (model_stg_cols >= 2 && model_stg_cols <= 256 && model_stg_rows >= 2
                            && model_stg_rows <= 192 && model_stg_passes >= 1 && model_stg_passes <= 4) begin
                            model_pending = 1'b1;
                        end else begin
                            commit_refused = 1'b1;
                        end
                    end
                    if (host_addr == 12'h005) error_clear = host_wdata[4:0];
                    if (staging_address(host_addr)) begin
                        if (pending_before) begin
                            staging_refused = 1'b1;
                        end else begin
                            case (host_addr)
                                12'h008: begin
                                    model_stg_cols = host_wdata[8:0];
                                    model_stg_rows = host_wdata[23:16];
                                end
                                12'h009: model_stg_passes = host_wdata[2:0];
                                12'h00A: model_stg_wscale = host_wdata[15:0];
                                12'h00B: model_stg_prior = host_wdata[0];
                                default: model_stg_table[host_addr[5:0]] =
                                    (host_wdata > 32'd4096) ? 13'd4096 : host_wdata[12:0];
                            endcase
                        end
                    end
                    if (host_addr >= 12'h020 && host_addr <= 12'h024) clear_now[host_addr - 12'h020] = 1'b1;
                    if (host_addr == 12'h025) latency_clear = 1'b1;
                end
            end

            // Frame start copy of a pending commit
            if (frame_start && pending_before) begin
                model_wrk_cols   = model_stg_cols;
                model_wrk_rows   = model_stg_rows;
                model_wrk_passes = model_stg_passes;
                model_wrk_wscale = model_stg_wscale;
                model_wrk_prior  = model_stg_prior;
                for (int i = 0; i < 64; i++) begin
                    model_wrk_table[i] = model_stg_table[i];
                end
                model_pending = 1'b0;
            end

            // Errors: a new error wins over the clear
            model_error = (model_error & ~error_clear)
                        | {event_dropped_tile, event_short_frame, event_flag_error, commit_refused, staging_refused};

            // Counters count in the cycle after the event, and the clear wins
            for (int i = 0; i < 5; i++) begin
                if (model_count_clear[i]) model_count[i] = '0;
                else if (model_count_event[i]) model_count[i] = model_count[i] + 16'd1;
            end
            model_count_event = {event_fallback_row, event_flag_error, event_dropped_tile, event_short_frame,
                                 frame_start};
            model_count_clear = clear_now;

            if (latency_clear) begin
                model_latency_max = '0;
            end else if (latency_valid && latency_cycles > model_latency_max) begin
                model_latency_max = latency_cycles;
            end
        end
    end

    // Handshake rules on the register side
    int reg_rst_edges;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) reg_rst_edges++;
        else reg_rst_edges = 0;
        if (reg_rst_edges > 2 && reg_ack) fail("reg_ack high two edges into the register reset");
        if (reg_rst && reg_ack) fail("reg_ack high in the register reset");
    end

    // Host accesses
    int access_cycles_total;
    int access_count;

    task automatic host_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit acknowledged, input int abort_on_reset = 0);
        int waited;
        @(posedge reg_clk);
        host_write      = write;
        host_addr       = addr;
        host_wdata      = wdata;
        host_executions = 0;
        host_expected.delete();
        reg_req   <= 1'b1;
        reg_write <= write;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        waited = 0;
        acknowledged = 1'b0;
        rdata = 'x;
        forever begin
            @(posedge reg_clk);
            waited++;
            if (abort_on_reset && !reg_rst_n) break;
            if (reg_ack) begin
                acknowledged = 1'b1;
                rdata = reg_rdata;
                break;
            end
            if (waited > 400) begin
                fail($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", addr));
                break;
            end
        end
        access_cycles_total += waited;
        access_count++;
        reg_req <= 1'b0;
        forever begin
            @(posedge reg_clk);
            if (!reg_ack) break;
            if (acknowledged && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
        end
    endtask

    // Plain access checked against the model
    task automatic check_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        bit acknowledged;
        host_access(write, addr, wdata, rdata, acknowledged);
        if (!acknowledged) return;
        if (host_executions != 1) begin
            fail($sformatf("access to 0x%03h carried out %0d times", addr, host_executions));
        end
        if (!write) begin
            if (host_expected.size() != 1) begin
                fail($sformatf("read of 0x%03h returned no model value", addr));
            end else if (rdata !== host_expected[0]) begin
                fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, host_expected[0]));
            end
        end
    endtask

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        check_access(1'b1, addr, wdata, unused);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
        check_access(1'b0, addr, 32'd0, rdata);
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] rdata;
        read_reg(addr, rdata);
        if (rdata !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, rdata, value));
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic reset_both();
        rst_n     <= 1'b0;
        reg_rst_n <= 1'b0;
        repeat (4) @(posedge reg_clk);
        rst_n     <= 1'b1;
        reg_rst_n <= 1'b1;
        repeat (3) @(posedge reg_clk);
    endtask

    // Tests
    localparam logic [11:0] DEFINED_ADDRESSES [22] = '{
        12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h008, 12'h009, 12'h00A, 12'h00B,
        12'h010, 12'h011, 12'h012, 12'h013, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025,
        12'h040, 12'h080
    };

    task automatic test_reset_values();
        logic [31:0] rdata;
        $display("reading every register after reset");
        expect_reg(12'h000, 32'h4D46_4954, "ID");
        expect_reg(12'h001, 32'(LANES), "BUILD");
        expect_reg(12'h002, 32'd0, "CTRL");
        expect_reg(12'h003, 32'd0, "COMMIT");
        expect_reg(12'h004, 32'd0, "STATUS");
        expect_reg(12'h005, 32'd0, "ERROR");
        expect_reg(12'h008, 32'h00C0_0100, "STG_GEOMETRY");
        expect_reg(12'h009, 32'd4, "STG_PASSES");
        expect_reg(12'h00A, 32'h0000_0100, "STG_WSCALE");
        expect_reg(12'h00B, 32'd0, "STG_PRIOR");
        expect_reg(12'h010, 32'h00C0_0100, "WRK_GEOMETRY");
        expect_reg(12'h011, 32'd4, "WRK_PASSES");
        expect_reg(12'h012, 32'h0000_0100, "WRK_WSCALE");
        expect_reg(12'h013, 32'd0, "WRK_PRIOR");
        for (int a = 12'h020; a <= 12'h025; a++) expect_reg(12'(a), 32'd0, "counter");
        for (int i = 0; i < 64; i++) begin
            expect_reg(12'h040 + 12'(i), 32'd4096, "STG_TABLE");
            expect_reg(12'h080 + 12'(i), 32'd4096, "WRK_TABLE");
        end
        $display("reading unused addresses");
        for (int i = 0; i < 40; i++) begin
            logic [11:0] addr;
            addr = 12'(random_range(0, 12'h7FF));
            read_reg(addr, rdata);
        end
        foreach (DEFINED_ADDRESSES[i]) read_reg(DEFINED_ADDRESSES[i], rdata);
        $display("writing read-only and unused addresses");
        write_reg(12'h000, 32'hFFFF_FFFF);
        write_reg(12'h001, 32'hFFFF_FFFF);
        write_reg(12'h004, 32'hFFFF_FFFF);
        write_reg(12'h010, 32'hFFFF_FFFF);
        write_reg(12'h013, 32'hFFFF_FFFF);
        write_reg(12'h006, 32'hFFFF_FFFF);
        write_reg(12'h0C0, 32'hFFFF_FFFF);
        write_reg(12'h085, 32'hFFFF_FFFF);
        write_reg(12'h800, 32'hFFFF_FFFF);
        expect_reg(12'h000, 32'h4D46_4954, "ID after a write");
        expect_reg(12'h010, 32'h00C0_0100, "WRK_GEOMETRY after a write");
        expect_reg(12'h085, 32'd4096, "WRK_TABLE after a write");
        expect_reg(12'h006, 32'd0, "unused address after a write");
    endtask

    task automatic test_access();
        logic [31:0] rdata;
        $display("staging registers read back their fields");
        write_reg(12'h008, 32'hFFFF_FFFF);
        expect_reg(12'h008, 32'h00FF_01FF, "STG_GEOMETRY fields");
        write_reg(12'h009, 32'hFFFF_FFFF);
        expect_reg(12'h009, 32'd7, "STG_PASSES field");
        write_reg(12'h00A, 32'hFFFF_ABCD);
        expect_reg(12'h00A, 32'h0000_ABCD, "STG_WSCALE field");
        write_reg(12'h00B, 32'hFFFF_FFFF);
        expect_reg(12'h00B, 32'd1, "STG_PRIOR field");
        write_reg(12'h002, 32'hFFFF_FFFF);
        expect_reg(12'h002, 32'd1, "CTRL field");
        write_reg(12'h002, 32'd0);
        expect_reg(12'h002, 32'd0, "CTRL cleared");

        $display("table entries are stored as min(value, 4096)");
        write_reg(12'h040, 32'd0);
        write_reg(12'h041, 32'd4095);
        write_reg(12'h042, 32'd4096);
        write_reg(12'h043, 32'd4097);
        write_reg(12'h044, 32'd8191);
        write_reg(12'h045, 32'd8192);
        write_reg(12'h046, 32'hFFFF_FFFF);
        write_reg(12'h07F, 32'd1234);
        expect_reg(12'h040, 32'd0, "table 0");
        expect_reg(12'h041, 32'd4095, "table 1");
        expect_reg(12'h042, 32'd4096, "table 2");
        expect_reg(12'h043, 32'd4096, "table 3");
        expect_reg(12'h044, 32'd4096, "table 4");
        expect_reg(12'h045, 32'd4096, "table 5");
        expect_reg(12'h046, 32'd4096, "table 6");
        expect_reg(12'h07F, 32'd1234, "table 63");
        expect_reg(12'h0BF, 32'd4096, "working table 63 before the commit");

        $display("commits outside the legal ranges are refused");
        for (int i = 0; i < 9; i++) begin
            logic [31:0] geometry;
            logic [31:0] passes;
            geometry = {8'd0, 8'd10, 7'd0, 9'd16};
            passes = 32'd2;
            case (i)
                0: geometry[8:0] = 9'd1;
                1: geometry[8:0] = 9'd257;
                2: geometry[8:0] = 9'd0;
                3: geometry[23:16] = 8'd1;
                4: geometry[23:16] = 8'd193;
                5: geometry[23:16] = 8'd0;
                6: passes = 32'd0;
                7: passes = 32'd5;
                default: passes = 32'd7;
            endcase
            write_reg(12'h008, geometry);
            write_reg(12'h009, passes);
            write_reg(12'h003, 32'd1);
            expect_reg(12'h003, 32'd0, "refused commit is not pending");
            expect_reg(12'h005, 32'd2, "ERROR[1] after a refused commit");
            write_reg(12'h005, 32'd2);
            expect_reg(12'h005, 32'd0, "ERROR[1] cleared");
        end

        $display("a legal commit waits for the frame start");
        write_reg(12'h008, {8'd0, 8'd2, 7'd0, 9'd256});
        write_reg(12'h009, 32'd1);
        write_reg(12'h00A, 32'h0000_1234);
        write_reg(12'h00B, 32'd1);
        write_reg(12'h003, 32'd0);
        expect_reg(12'h003, 32'd0, "COMMIT write of 0");
        write_reg(12'h003, 32'd1);
        expect_reg(12'h003, 32'd1, "commit pending");
        expect_reg(12'h004, 32'h8, "STATUS[3] pending");
        expect_reg(12'h010, 32'h00C0_0100, "working geometry before the frame start");

        $display("staging writes while pending are refused");
        write_reg(12'h00A, 32'h0000_5555);
        expect_reg(12'h005, 32'd1, "ERROR[0] after a refused staging write");
        expect_reg(12'h00A, 32'h0000_1234, "staging kept");
        write_reg(12'h05F, 32'd77);
        expect_reg(12'h05F, 32'd4096, "table entry kept");
        write_reg(12'h003, 32'd1);
        expect_reg(12'h005, 32'd1, "COMMIT while pending sets no error");
        write_reg(12'h005, 32'd1);

        $display("frame start copies the staging set");
        manual_frame_start = 1;
        wait_core(3);
        expect_reg(12'h003, 32'd0, "pending cleared by the frame start");
        expect_reg(12'h010, {8'd0, 8'd2, 7'd0, 9'd256}, "working geometry");
        expect_reg(12'h011, 32'd1, "working passes");
        expect_reg(12'h012, 32'h0000_1234, "working scale");
        expect_reg(12'h013, 32'd1, "working prior");
        expect_reg(12'h0BF, 32'd1234, "working table 63");
        expect_reg(12'h081, 32'd4095, "working table 1");
        expect_reg(12'h020, 32'd1, "FRAME_COUNT");

        $display("a frame start without a pending commit copies nothing");
        write_reg(12'h00A, 32'h0000_0042);
        manual_frame_start = 1;
        wait_core(3);
        expect_reg(12'h012, 32'h0000_1234, "working scale unchanged");
        expect_reg(12'h00A, 32'h0000_0042, "staging scale");
    endtask

    task automatic test_meet();
        logic [31:0] rdata;
        $display("staging write in the cycle of the frame start copy");
        write_reg(12'h00A, 32'h0000_0777);
        write_reg(12'h003, 32'd1);
        trigger_frame_start = 1;
        write_reg(12'h00A, 32'h0000_0999);
        expect_reg(12'h005, 32'd1, "write refused with ERROR[0]");
        expect_reg(12'h00A, 32'h0000_0777, "staging unchanged");
        expect_reg(12'h012, 32'h0000_0777, "working set copied");
        expect_reg(12'h003, 32'd0, "pending cleared");
        write_reg(12'h005, 32'h1F);

        $display("table write in the cycle of the frame start copy");
        write_reg(12'h050, 32'd100);
        write_reg(12'h003, 32'd1);
        trigger_frame_start = 1;
        write_reg(12'h050, 32'd200);
        expect_reg(12'h005, 32'd1, "table write refused with ERROR[0]");
        expect_reg(12'h090, 32'd100, "working table copied");
        write_reg(12'h005, 32'h1F);

        $display("COMMIT write in the cycle of a frame start with nothing pending");
        write_reg(12'h00A, 32'h0000_0ABC);
        trigger_frame_start = 1;
        write_reg(12'h003, 32'd1);
        expect_reg(12'h003, 32'd1, "commit pending");
        expect_reg(12'h012, 32'h0000_0777, "working set not copied");
        manual_frame_start = 1;
        wait_core(3);
        expect_reg(12'h012, 32'h0000_0ABC, "copied at the next frame start");

        $display("COMMIT write while pending, in the cycle of the frame start");
        write_reg(12'h003, 32'd1);
        trigger_frame_start = 1;
        write_reg(12'h003, 32'd1);
        expect_reg(12'h003, 32'd0, "pending cleared by the copy");
        expect_reg(12'h005, 32'd0, "no error");

        $display("counter clear in the cycle of an event");
        manual_short_frame = 1;
        wait_core(4);
        expect_reg(12'h021, 32'd1, "SHORT_COUNT counts");
        for (int a = 12'h020; a <= 12'h024; a++) begin
            trigger_event = 1;
            if (a == 12'h020) trigger_frame_start = 1;
            write_reg(12'(a), 32'd0);
            expect_reg(12'(a), 32'd0, "clear wins over the event");
        end
        expect_reg(12'h005, 32'h1C, "ERROR bits from the events");

        $display("write of ERROR in the cycle of a new error");
        trigger_event = 1;
        write_reg(12'h005, 32'h1F);
        expect_reg(12'h005, 32'h1C, "new errors stay set");
        write_reg(12'h005, 32'h1F);
        expect_reg(12'h005, 32'h00, "errors cleared");

        $display("LATENCY_MAX");
        manual_latency = '{300, 200, 1023, 0};
        wait_core(6);
        expect_reg(12'h025, 32'd1023, "LATENCY_MAX keeps the largest");
        trigger_latency = 1;
        trigger_latency_value = 10'd5;
        write_reg(12'h025, 32'd0);
        expect_reg(12'h025, 32'd0, "LATENCY_MAX clear wins");
        manual_latency.push_back(17);
        wait_core(3);
        expect_reg(12'h025, 32'd17, "LATENCY_MAX after the clear");
    endtask

    task automatic test_param();
        logic [31:0] rdata;
        $display("PARAM reads with every other requester busy");
        wait (prefill_done);
        wait_core(2);
        env_contention = 70;
        for (int i = 0; i < ACCESSES; i++) begin
            logic [11:0] addr;
            addr = {1'b1, random32()[0], 4'd0, 4'(random_range(0, 15)), 2'(random_range(0, 3))};
            read_reg(addr, rdata);
            if (i % 2 == 1) write_reg(12'h800 | 12'(random_range(0, 12'h7FF)), random32());
        end
        env_contention = 0;
    endtask

    task automatic test_random();
        logic [31:0] rdata;
        wait (prefill_done);
        env_events     = 3;
        env_frames     = 20;
        env_contention = 30;
        env_latency    = 2;
        for (int i = 0; i < ACCESSES; i++) begin
            int          choice;
            logic [11:0] addr;
            logic [31:0] wdata;
            choice = random_range(0, 99);
            wdata = random32();
            if (choice < 25) begin
                addr = DEFINED_ADDRESSES[random_range(0, 21)];
            end else if (choice < 35) begin
                addr = 12'h040 + 12'(random_range(0, 127));
            end else if (choice < 45) begin
                addr = {1'b1, random32()[0], 4'd0, 4'(random_range(0, 15)), 2'(random_range(0, 3))};
            end else if (choice < 55) begin
                addr = 12'h003;
                wdata = random32() & 32'h1;
            end else if (choice < 65) begin
                addr = 12'h008;
                wdata = {8'd0, 8'(random_range(0, 200)), 7'd0, 9'(random_range(0, 260))};
            end else if (choice < 70) begin
                addr = 12'h009;
                wdata = 32'(random_range(0, 7));
            end else if (choice < 80) begin
                addr = 12'h005;
            end else if (choice < 90) begin
                addr = 12'h020 + 12'(random_range(0, 5));
            end else begin
                addr = 12'(random_range(0, 12'hFFF));
            end
            check_access(random32()[0], addr, wdata, rdata);
            if (i % 100 == 99) $display("%0d random accesses", i + 1);
        end
        env_events     = 0;
        env_frames     = 0;
        env_contention = 0;
        env_latency    = 0;
        wait_core(4);
        foreach (DEFINED_ADDRESSES[i]) read_reg(DEFINED_ADDRESSES[i], rdata);
    endtask

    // Resets in each cycle of an access
    task automatic reset_during_access(input int kind, input bit write, input int offset_ps);
        logic [31:0] rdata;
        bit          acknowledged;
        bit          ack_before_reset;
        bit          core_done;
        bit          reg_done;
        logic [31:0] follow;
        string       name;

        name = (kind == 0) ? "core" : (kind == 1) ? "register" : "both";

        // Set a value that differs from the reset value
        write_reg(12'h00A, 32'h0000_1234);
        expect_reg(12'h00A, 32'h0000_1234, "scale before the reset");

        ack_before_reset = 1'b0;
        core_done = 1'b0;
        reg_done = 1'b0;
        fork
            begin
                if (write) host_access(1'b1, 12'h00A, 32'h0000_5678, rdata, acknowledged, kind != 0);
                else host_access(1'b0, (kind == 1) ? 12'h000 : 12'h00A, 32'd0, rdata, acknowledged, kind != 0);
            end
            begin
                @(posedge reg_clk);
                #(offset_ps);
                ack_before_reset = reg_ack;
                if (kind != 1) rst_n <= 1'b0;
                if (kind != 0) reg_rst_n <= 1'b0;
                fork
                    begin
                        if (kind != 1) begin
                            repeat (4) @(posedge clk);
                            rst_n <= 1'b1;
                        end
                        core_done = 1'b1;
                    end
                    begin
                        if (kind != 0) begin
                            repeat (4) @(posedge reg_clk);
                            reg_rst_n <= 1'b1;
                        end
                        reg_done = 1'b1;
                    end
                join
            end
        join

        // Outcome of the interrupted access
        if (kind == 0) begin
            if (!acknowledged) begin
                fail($sformatf("%s reset at %0d ps: access never acknowledged", name, offset_ps));
            end else if (!write && ack_before_reset && rdata !== 32'h0000_1234) begin
                fail($sformatf("%s reset at %0d ps: read seen before the reset gave 0x%08h", name, offset_ps, rdata));
            end else if (!write && rdata !== 32'h0000_1234 && rdata !== 32'h0000_0100) begin
                fail($sformatf("%s reset at %0d ps: read gave 0x%08h", name, offset_ps, rdata));
            end
        end else if (acknowledged && !write && kind == 1 && rdata !== 32'h4D46_4954) begin
            fail($sformatf("%s reset at %0d ps: read acknowledged before the reset gave 0x%08h", name, offset_ps,
                           rdata));
        end

        // An access in the first cycle after the reset ends, checked against the model
        wait (core_done && reg_done);
        read_reg(12'h00A, follow);
        if (kind != 1 && follow !== 32'h0000_0100 && !(write && follow === 32'h0000_5678)) begin
            fail($sformatf("%s reset at %0d ps: scale after the reset is 0x%08h", name, offset_ps, follow));
        end
        if (kind == 1 && follow !== 32'h0000_1234 && !(write && follow === 32'h0000_5678)) begin
            fail($sformatf("%s reset at %0d ps: scale after the reset is 0x%08h", name, offset_ps, follow));
        end
        expect_reg(12'h000, 32'h4D46_4954, "ID after the reset");
    endtask

    task automatic test_resets();
        int step_ps;
        int span_ps;
        step_ps = (CORE_HALF_PS < REG_HALF_PS) ? 2 * CORE_HALF_PS : REG_HALF_PS;
        span_ps = (9 * REG_HALF_PS > 12 * CORE_HALF_PS) ? 18 * REG_HALF_PS : 24 * CORE_HALF_PS;
        for (int kind = 0; kind < 3; kind++) begin
            for (int write = 0; write < 2; write++) begin
                $display("%s reset in each core cycle of a %s", (kind == 0) ? "core" : (kind == 1) ? "register" : "both",
                         write ? "write" : "read");
                for (int offset = 0; offset < span_ps; offset += step_ps) begin
                    reset_during_access(kind, write[0], offset);
                end
            end
        end
    endtask

    // Resets at a random phase, with traffic running
    task automatic test_reset_traffic();
        logic [31:0] rdata;
        bit          acknowledged;
        env_events     = 3;
        env_frames     = 20;
        env_contention = 30;
        for (int i = 0; i < ACCESSES; i++) begin
            int kind;
            kind = random_range(0, 2);
            fork
                host_access(random32()[0], DEFINED_ADDRESSES[random_range(0, 21)], random32(), rdata, acknowledged, 1);
                begin
                    #(random_range(0, 40000));
                    if (kind != 1) rst_n <= 1'b0;
                    if (kind != 0) reg_rst_n <= 1'b0;
                    #(random_range(0, 3000));
                    repeat (4) @(posedge reg_clk);
                    rst_n <= 1'b1;
                    reg_rst_n <= 1'b1;
                end
            join
            wait_core(4);
            read_reg(12'h000, rdata);
            if (rdata !== 32'h4D46_4954) fail($sformatf("ID after a reset with traffic reads 0x%08h", rdata));
            read_reg(DEFINED_ADDRESSES[random_range(0, 21)], rdata);
        end
        env_events     = 0;
        env_frames     = 0;
        env_contention = 0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        for (int i = 0; i < 8; i++) void'(random32());

        errors = 0;
        core_cycle = 0;
        env_events = 0;
        env_frames = 0;
        env_contention = 0;
        env_latency = 0;
        trigger_frame_start = 0;
        trigger_event = 0;
        trigger_latency = 0;
        manual_frame_start = 0;
        manual_short_frame = 0;
        prefill_done = 1'b0;
        prefill_index = 0;
        access_cycles_total = 0;
        access_count = 0;
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 256; w++) begin
                shadow_written[b][w] = 1'b0;
            end
        end
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        frame_open = 1'b0;
        fit_busy = 1'b0;
        beats_pending = 1'b0;
        latency_cycles = '0;
        wr_valid = 1'b0;
        pr_valid = 1'b0;
        ir_valid = 1'b0;
        model_reset();

        $display("register test %s: seed %0d, clk %0d ps, reg_clk %0d ps, phase %0d ps", TEST, seed,
                 2 * CORE_HALF_PS, 2 * REG_HALF_PS, REG_PHASE_PS);
        clocks_on = 1'b1;
        reset_both();

        // No control output may be unknown once the resets are over
        if ($isunknown({reg_ack, xfer_req, xfer_done, enable, cfg_cols, cfg_rows, cfg_passes, cfg_wscale, cfg_prior,
                        table_wr, table_copy, rr_valid, reg_rdata}))
            fail("control output unknown after reset");

        case (TEST)
            "reset_values": test_reset_values();
            "access":       test_access();
            "meet":         test_meet();
            "param":        test_param();
            "random":       test_random();
            "resets":       test_resets();
            "reset_traffic": test_reset_traffic();
            "all": begin
                test_reset_values();
                reset_both();
                test_access();
                reset_both();
                test_meet();
                reset_both();
                test_param();
                reset_both();
                test_random();
                reset_both();
                test_resets();
                reset_both();
                test_reset_traffic();
            end
            default:        fail($sformatf("unknown test %s", TEST));
        endcase

        $display("%0d accesses, %0d reg_clk cycles each on average", access_count,
                 access_count > 0 ? access_cycles_total / access_count : 0);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("register test failed");
        end
        $finish;
    end

endmodule
