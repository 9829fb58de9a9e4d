// Configuration and status registers

module mfit_regs #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         reg_side_up,
    input  logic         xfer_req,
    input  logic         xfer_write,
    input  logic [11:0]  xfer_addr,
    input  logic [31:0]  xfer_wdata,
    output logic         xfer_done,
    output logic [31:0]  xfer_rdata,

    output logic         enable,
    output logic [8:0]   cfg_cols,
    output logic [7:0]   cfg_rows,
    output logic [2:0]   cfg_passes,
    output logic [15:0]  cfg_wscale,
    output logic         cfg_prior,

    input  logic         frame_start,
    input  logic         frame_open,
    input  logic         fit_busy,
    input  logic         beats_pending,

    output logic         table_wr,
    output logic [5:0]   table_wr_index,
    output logic [12:0]  table_wr_data,
    output logic [5:0]   table_rd_index,
    input  logic [12:0]  table_stg_rdata,
    input  logic [12:0]  table_wrk_rdata,
    output logic         table_copy,

    input  logic         event_short_frame,
    input  logic         event_dropped_tile,
    input  logic         event_flag_error,
    input  logic         event_fallback_row,
    input  logic         latency_valid,
    input  logic [9:0]   latency_cycles,

    output logic         ps_rd_valid,
    input  logic         ps_rd_ready,
    output logic         ps_rd_bank,
    output logic [7:0]   ps_rd_row,
    input  logic         ps_rd_rvalid,
    input  logic [127:0] ps_rd_rdata
);

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_BUILD        = 12'h001;
    localparam logic [11:0] ADDR_CTRL         = 12'h002;
    localparam logic [11:0] ADDR_COMMIT       = 12'h003;
    localparam logic [11:0] ADDR_STATUS       = 12'h004;
    localparam logic [11:0] ADDR_ERROR        = 12'h005;
    localparam logic [11:0] ADDR_STG_GEOMETRY = 12'h008;
    localparam logic [11:0] ADDR_STG_PASSES   = 12'h009;
    localparam logic [11:0] ADDR_STG_WSCALE   = 12'h00A;
    localparam logic [11:0] ADDR_STG_PRIOR    = 12'h00B;
    localparam logic [11:0] ADDR_WRK_GEOMETRY = 12'h010;
    localparam logic [11:0] ADDR_WRK_PASSES   = 12'h011;
    localparam logic [11:0] ADDR_WRK_WSCALE   = 12'h012;
    localparam logic [11:0] ADDR_WRK_PRIOR    = 12'h013;
    localparam logic [11:0] ADDR_COUNTERS     = 12'h020;
    localparam logic [11:0] ADDR_LATENCY_MAX  = 12'h025;

    localparam int COUNTERS = 5;

    localparam logic [8:0]  RESET_COLS   = 9'd256;
    localparam logic [7:0]  RESET_ROWS   = 8'd192;
    localparam logic [2:0]  RESET_PASSES = 3'd4;
    localparam logic [15:0] RESET_WSCALE = 16'h0100;

    // Synchronize the request
    logic req_sync;

    mfit_sync u_req_sync (
        .clk     (clk),
        .rst     (rst),
        .async_in(xfer_req),
        .sync_out(req_sync)
    );

    // Sequence the access. A request is taken only while the register side is
    // out of reset, so that none held from before its reset is carried out.
    logic take_request;
    logic waiting_q;
    logic access_q;
    logic param_wait_q;
    logic done_q;
    logic abandoned_q;
    logic read_valid_q;
    logic param_read;
    logic param_complete;
    logic access_complete;

    assign take_request = waiting_q & req_sync & reg_side_up;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting_q    <= 1'b1;
            access_q     <= 1'b0;
            param_wait_q <= 1'b0;
            done_q       <= 1'b0;
            abandoned_q  <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            access_q <= take_request;
            if (take_request) begin
                waiting_q   <= 1'b0;
                abandoned_q <= 1'b0;
            end

            if (access_q & param_read) begin
                param_wait_q <= 1'b1;
                read_valid_q <= 1'b1;
            end
            if (read_valid_q & ps_rd_ready) begin
                read_valid_q <= 1'b0;
            end
            if (param_complete) begin
                param_wait_q <= 1'b0;
            end

            // An access whose request fell before it finished raises no done
            if ((access_q | param_wait_q) & ~req_sync) begin
                abandoned_q <= 1'b1;
            end
            if (access_complete) begin
                if (req_sync & ~abandoned_q) begin
                    done_q <= 1'b1;
                end else begin
                    waiting_q <= 1'b1;
                end
            end
            if (done_q & ~req_sync) begin
                done_q    <= 1'b0;
                waiting_q <= 1'b1;
            end
        end
    end

    assign xfer_done = done_q;

    // Capture the command
    logic        cmd_write_q;
    logic [11:0] cmd_addr_q;
    logic [31:0] cmd_wdata_q;
    logic        cmd_gated_clk;

    mfit_clock_gate u_cmd_gate (
        .clk        (clk),
        .enable     (take_request),
        .test_enable(scan_en),
        .gated_clk  (cmd_gated_clk)
    );

    always_ff @(posedge cmd_gated_clk) begin
        cmd_write_q <= xfer_write;
        cmd_addr_q  <= xfer_addr;
        cmd_wdata_q <= xfer_wdata;
    end

    // Decode the address
    logic       is_param;
    logic       is_stg_table;
    logic       is_wrk_table;
    logic       is_counter;
    logic [2:0] counter_index;
    logic       write_access;
    logic       staging_select;

    assign is_param      = cmd_addr_q[11];
    assign is_stg_table  = cmd_addr_q[11:6] == 6'b000001;
    assign is_wrk_table  = cmd_addr_q[11:6] == 6'b000010;
    assign is_counter    = (cmd_addr_q >= ADDR_COUNTERS) & (cmd_addr_q < ADDR_COUNTERS + 12'(COUNTERS));
    assign counter_index = cmd_addr_q[2:0];
    assign write_access  = access_q & cmd_write_q;

    assign staging_select = is_stg_table | (cmd_addr_q == ADDR_STG_GEOMETRY) | (cmd_addr_q == ADDR_STG_PASSES)
                          | (cmd_addr_q == ADDR_STG_WSCALE) | (cmd_addr_q == ADDR_STG_PRIOR);

    assign param_read     = is_param & ~cmd_write_q;
    assign param_complete = param_wait_q & ps_rd_rvalid;
    assign access_complete = (access_q & ~param_read) | param_complete;

    assign ps_rd_valid = read_valid_q;
    assign ps_rd_bank  = cmd_addr_q[10];
    assign ps_rd_row   = cmd_addr_q[9:2];

    // Update control, commit and errors
    logic       ctrl_enable_q;
    logic       pending_q;
    logic [4:0] error_q;
    logic       staging_refused;
    logic       commit_request;
    logic       commit_valid;
    logic       commit_refused;
    logic [4:0] error_clear;

    logic [8:0]  stg_cols_q;
    logic [7:0]  stg_rows_q;
    logic [2:0]  stg_passes_q;
    logic [15:0] stg_wscale_q;
    logic        stg_prior_q;

    assign commit_valid = (stg_cols_q >= 9'd2) & (stg_cols_q <= 9'd256)
                        & (stg_rows_q >= 8'd2) & (stg_rows_q <= 8'd192)
                        & (stg_passes_q >= 3'd1) & (stg_passes_q <= 3'd4);

    // Decide against the pending bit as it stands at the start of the cycle
    assign commit_request  = write_access & (cmd_addr_q == ADDR_COMMIT) & cmd_wdata_q[0] & ~pending_q;
    assign commit_refused  = commit_request & ~commit_valid;
    assign staging_refused = write_access & staging_select & pending_q;
    assign error_clear     = (write_access & (cmd_addr_q == ADDR_ERROR)) ? cmd_wdata_q[4:0] : 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_enable_q <= 1'b0;
            pending_q     <= 1'b0;
            error_q       <= '0;
        end else begin
            if (write_access & (cmd_addr_q == ADDR_CTRL)) begin
                ctrl_enable_q <= cmd_wdata_q[0];
            end

            if (commit_request & commit_valid) begin
                pending_q <= 1'b1;
            end else if (frame_start) begin
                pending_q <= 1'b0;
            end

            // A new error wins over the clear
            error_q <= (error_q & ~error_clear)
                     | {event_dropped_tile, event_short_frame, event_flag_error, commit_refused, staging_refused};
        end
    end

    assign enable     = ctrl_enable_q;
    assign table_copy = frame_start & pending_q;

    // Write the staging registers in the cycle after the access
    logic stg_write_q;
    logic table_write_q;
    logic stg_gated_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            stg_write_q   <= 1'b0;
            table_write_q <= 1'b0;
        end else begin
            stg_write_q   <= write_access & staging_select & ~pending_q & ~is_stg_table;
            table_write_q <= write_access & is_stg_table & ~pending_q;
        end
    end

    mfit_clock_gate u_stg_gate (
        .clk        (clk),
        .enable     (stg_write_q | rst),
        .test_enable(scan_en),
        .gated_clk  (stg_gated_clk)
    );

    always_ff @(posedge stg_gated_clk) begin
        if (rst) begin
            stg_cols_q   <= RESET_COLS;
            stg_rows_q   <= RESET_ROWS;
            stg_passes_q <= RESET_PASSES;
            stg_wscale_q <= RESET_WSCALE;
            stg_prior_q  <= 1'b0;
        end else begin
            if (cmd_addr_q == ADDR_STG_GEOMETRY) begin
                stg_cols_q <= cmd_wdata_q[8:0];
                stg_rows_q <= cmd_wdata_q[23:16];
            end
            if (cmd_addr_q == ADDR_STG_PASSES) begin
                stg_passes_q <= cmd_wdata_q[2:0];
            end
            if (cmd_addr_q == ADDR_STG_WSCALE) begin
                stg_wscale_q <= cmd_wdata_q[15:0];
            end
            if (cmd_addr_q == ADDR_STG_PRIOR) begin
                stg_prior_q <= cmd_wdata_q[0];
            end
        end
    end

    // Clip table data to 13 bits
    assign table_wr       = table_write_q;
    assign table_wr_index = cmd_addr_q[5:0];
    assign table_wr_data  = (cmd_wdata_q > 32'd8191) ? 13'd8191 : cmd_wdata_q[12:0];
    assign table_rd_index = cmd_addr_q[5:0];

    // Copy the working set at a frame start while a commit is pending
    logic [8:0]  wrk_cols_q;
    logic [7:0]  wrk_rows_q;
    logic [2:0]  wrk_passes_q;
    logic [15:0] wrk_wscale_q;
    logic        wrk_prior_q;
    logic        wrk_gated_clk;

    mfit_clock_gate u_wrk_gate (
        .clk        (clk),
        .enable     ((frame_start & pending_q) | rst),
        .test_enable(scan_en),
        .gated_clk  (wrk_gated_clk)
    );

    always_ff @(posedge wrk_gated_clk) begin
        if (rst) begin
            wrk_cols_q   <= RESET_COLS;
            wrk_rows_q   <= RESET_ROWS;
            wrk_passes_q <= RESET_PASSES;
            wrk_wscale_q <= RESET_WSCALE;
            wrk_prior_q  <= 1'b0;
        end else begin
            wrk_cols_q   <= stg_cols_q;
            wrk_rows_q   <= stg_rows_q;
            wrk_passes_q <= stg_passes_q;
            wrk_wscale_q <= stg_wscale_q;
            wrk_prior_q  <= stg_prior_q;
        end
    end

    assign cfg_cols   = wrk_cols_q;
    assign cfg_rows   = wrk_rows_q;
    assign cfg_passes = wrk_passes_q;
    assign cfg_wscale = wrk_wscale_q;
    assign cfg_prior  = wrk_prior_q;

    // Count events one cycle after the event or the clear
    logic [COUNTERS-1:0] count_event;
    logic [COUNTERS-1:0] count_clear;
    logic [15:0]         count_value [8];

    assign count_event = {event_fallback_row, event_flag_error, event_dropped_tile, event_short_frame, frame_start};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        count_enable_q;
        logic        count_zero_q;
        logic        count_gated_clk;
        logic [15:0] count_q;

        assign count_clear[index] = write_access & is_counter & (counter_index == 3'(index));

        // Capture the reset as well, so that the counter clears while rst is high
        always_ff @(posedge clk) begin
            count_enable_q <= count_event[index] | count_clear[index] | rst;
            count_zero_q   <= count_clear[index] | rst;
        end

        mfit_clock_gate u_count_gate (
            .clk        (clk),
            .enable     (count_enable_q),
            .test_enable(scan_en),
            .gated_clk  (count_gated_clk)
        );

        always_ff @(posedge count_gated_clk) begin
            count_q <= count_zero_q ? 16'd0 : count_q + 16'd1;
        end

        assign count_value[index] = count_q;
    end

    for (genvar index = COUNTERS; index < 8; index++) begin : g_no_counter
        assign count_value[index] = '0;
    end

    // Keep the longest solve latency
    logic [9:0] latency_max_q;

    always_ff @(posedge clk) begin
        if (rst | (write_access & (cmd_addr_q == ADDR_LATENCY_MAX))) begin
            latency_max_q <= '0;
        end else if (latency_valid & (latency_cycles > latency_max_q)) begin
            latency_max_q <= latency_cycles;
        end
    end

    // Select the read data
    logic [31:0] read_data;
    logic [31:0] param_word;
    logic        rdata_gated_clk;

    always_comb begin
        read_data = '0;
        case (cmd_addr_q)
            ADDR_ID:            read_data = 32'h4D46_4954;
            ADDR_BUILD:         read_data = 32'(LANES);
            ADDR_CTRL:          read_data = {31'd0, ctrl_enable_q};
            ADDR_COMMIT:        read_data = {31'd0, pending_q};
            // The fit turns busy one edge after the frame opens: count that cycle as busy
            ADDR_STATUS:        read_data = {28'd0, pending_q, beats_pending, fit_busy | frame_start, frame_open};
            ADDR_ERROR:         read_data = {27'd0, error_q};
            ADDR_STG_GEOMETRY:  read_data = {8'd0, stg_rows_q, 7'd0, stg_cols_q};
            ADDR_STG_PASSES:    read_data = {29'd0, stg_passes_q};
            ADDR_STG_WSCALE:    read_data = {16'd0, stg_wscale_q};
            ADDR_STG_PRIOR:     read_data = {31'd0, stg_prior_q};
            ADDR_WRK_GEOMETRY:  read_data = {8'd0, wrk_rows_q, 7'd0, wrk_cols_q};
            ADDR_WRK_PASSES:    read_data = {29'd0, wrk_passes_q};
            ADDR_WRK_WSCALE:    read_data = {16'd0, wrk_wscale_q};
            ADDR_WRK_PRIOR:     read_data = {31'd0, wrk_prior_q};
            ADDR_LATENCY_MAX:   read_data = {22'd0, latency_max_q};
            default: begin
                if (is_counter) begin
                    read_data = {16'd0, count_value[counter_index]};
                end else if (is_stg_table) begin
                    read_data = {19'd0, table_stg_rdata};
                end else if (is_wrk_table) begin
                    read_data = {19'd0, table_wrk_rdata};
                end
            end
        endcase
    end

    assign param_word = ps_rd_rdata[cmd_addr_q[1:0] * 32 +: 32];

    // The holding register has no reset, so a core reset never tears a word
    // that the register side is about to sample
    mfit_clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (access_q | param_wait_q),
        .test_enable(scan_en),
        .gated_clk  (rdata_gated_clk)
    );

    always_ff @(posedge rdata_gated_clk) begin
        xfer_rdata <= param_wait_q ? (ps_rd_rvalid ? param_word : xfer_rdata) : read_data;
    end

endmodule
