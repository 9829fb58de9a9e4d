// Rolling-shutter motion fitter

// Lane count of the configuration: two, unless the configuration's design
// record defines MFIT_LANES (three for the three-lane derivative).
`ifndef MFIT_LANES
`define MFIT_LANES 2
`endif

module mfit #(
    parameter int LANES = `MFIT_LANES
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         vec_valid,
    input  logic [63:0]  vec_data,
    output logic         vec_ready,

    output logic         par_valid,
    output logic [127:0] par_data,
    input  logic         par_ready,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int SLOTS = (LANES == 3) ? 3 : 2;
    localparam int PRODUCT_BITS = 21 * 40 + 6 * 46;

    // Resets
    logic core_rst;
    logic reg_rst;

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

    // reg_rst_n as the core sees it. The core takes no new request while it
    // is low, and the register side clears its request by its third reg_clk
    // edge after reg_rst_n falls, so a request that the register side held
    // when its reset began is never taken after it. The core reset holds it
    // low too, so after a core reset that overlaps a register reset the core
    // waits for reg_rst_n to rise.
    logic reg_side_up;

    mfit_sync u_reg_side_sync (
        .clk     (clk),
        .rst     (core_rst),
        .async_in(reg_rst_n),
        .sync_out(reg_side_up)
    );

    // Register port crossing
    logic        xfer_req;
    logic        xfer_write;
    logic [11:0] xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_done;
    logic [31:0] xfer_rdata;

    mfit_reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .reg_rst    (reg_rst),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .xfer_req   (xfer_req),
        .xfer_write (xfer_write),
        .xfer_addr  (xfer_addr),
        .xfer_wdata (xfer_wdata),
        .xfer_done  (xfer_done),
        .xfer_rdata (xfer_rdata)
    );

    // Working configuration
    logic        enable;
    logic [8:0]  cfg_cols;
    logic [7:0]  cfg_rows;
    logic [2:0]  cfg_passes;
    logic [15:0] cfg_wscale;
    logic        cfg_prior;

    // Frame control
    logic        frame_allow;
    logic        frame_start;
    logic        frame_open;
    logic [8:0]  rows_done;
    logic [8:0]  ring_limit_row;
    logic        fit_busy;
    logic        fit_frame_valid;
    logic        fit_parity;
    logic [8:0]  rows_retired;
    logic        interp_caught_up;
    logic        beats_pending;

    // Events for the counters
    logic        event_short_frame;
    logic        event_dropped_tile;
    logic        event_flag_error;
    logic        event_fallback_row;
    logic        latency_valid;
    logic [9:0]  latency_cycles;

    assign frame_allow = ~fit_busy & interp_caught_up;

    // Tile ring write
    logic        ring_wr_valid;
    logic        ring_wr_ready;
    logic [7:0]  ring_wr_row;
    logic [7:0]  ring_wr_col;
    logic [63:0] ring_wr_data;

    mfit_input u_input (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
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
        .wr_valid          (ring_wr_valid),
        .wr_ready          (ring_wr_ready),
        .wr_row            (ring_wr_row),
        .wr_col            (ring_wr_col),
        .wr_data           (ring_wr_data),
        .event_short_frame (event_short_frame),
        .event_dropped_tile(event_dropped_tile),
        .event_flag_error  (event_flag_error)
    );

    // Tile ring read and the tags that travel with it
    logic                  ring_rd_valid;
    logic [7:0]            ring_rd_row;
    logic [7:0]            ring_rd_col;
    logic [LANES*64-1:0]   ring_rd_data;
    logic [LANES-1:0]      tag_active;
    logic [1:0]            tag_y;
    logic [1:0]            tag_slot;
    logic                  tag_unit;
    logic                  tag_first;
    logic                  tag_last;

    mfit_ring #(
        .LANES(LANES)
    ) u_ring (
        .clk     (clk),
        .rst     (core_rst),
        .scan_en (scan_en),
        .wr_valid(ring_wr_valid),
        .wr_ready(ring_wr_ready),
        .wr_row  (ring_wr_row),
        .wr_col  (ring_wr_col),
        .wr_data (ring_wr_data),
        .rd_valid(ring_rd_valid),
        .rd_row  (ring_rd_row),
        .rd_col  (ring_rd_col),
        .rd_data (ring_rd_data)
    );

    // Pass sequencer
    logic [SLOTS*120-1:0] slot_params;
    logic                 acc_ready;
    logic                 pass_done;
    logic [1:0]           pass_done_slot;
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

    mfit_sequencer #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) u_sequencer (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .frame_start       (frame_start),
        .cfg_cols          (cfg_cols),
        .cfg_rows          (cfg_rows),
        .cfg_passes        (cfg_passes),
        .cfg_prior         (cfg_prior),
        .rows_done         (rows_done),
        .ring_limit_row    (ring_limit_row),
        .rd_valid          (ring_rd_valid),
        .rd_row            (ring_rd_row),
        .rd_col            (ring_rd_col),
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

    // Weight table
    logic                  table_wr;
    logic [5:0]            table_wr_index;
    logic [12:0]           table_wr_data;
    logic [5:0]            table_rd_index;
    logic [12:0]           table_stg_rdata;
    logic [12:0]           table_wrk_rdata;
    logic                  table_copy;
    logic [LANES*12-1:0]   table_lane_index;
    logic [LANES*26-1:0]   table_lane_data;

    mfit_weight_table #(
        .LANES(LANES)
    ) u_weight_table (
        .clk       (clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .wr        (table_wr),
        .wr_index  (table_wr_index),
        .wr_data   (table_wr_data),
        .rd_index  (table_rd_index),
        .stg_rdata (table_stg_rdata),
        .wrk_rdata (table_wrk_rdata),
        .copy      (table_copy),
        .lane_index(table_lane_index),
        .lane_data (table_lane_data)
    );

    // Residual lanes
    logic [LANES-1:0]              lane_out_valid;
    logic [LANES-1:0]              lane_out_use;
    logic [LANES-1:0]              lane_out_first;
    logic [LANES-1:0]              lane_out_last;
    logic [LANES*2-1:0]            lane_out_slot;
    logic [LANES*PRODUCT_BITS-1:0] lane_out_products;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        mfit_lane #(
            .SLOTS(SLOTS)
        ) u_lane (
            .clk         (clk),
            .rst         (core_rst),
            .scan_en     (scan_en),
            .in_valid    (ring_rd_valid),
            .in_active   (tag_active[lane]),
            .in_x        (ring_rd_col + 8'(lane)),
            .in_y        (tag_y),
            .in_slot     (tag_slot),
            .in_unit     (tag_unit),
            .in_first    (tag_first),
            .in_last     (tag_last),
            .tile        (ring_rd_data[lane*64 +: 64]),
            .slot_params (slot_params),
            .wscale      (cfg_wscale),
            .table_index (table_lane_index[lane*12 +: 12]),
            .table_data  (table_lane_data[lane*26 +: 26]),
            .out_valid   (lane_out_valid[lane]),
            .out_use     (lane_out_use[lane]),
            .out_first   (lane_out_first[lane]),
            .out_last    (lane_out_last[lane]),
            .out_slot    (lane_out_slot[lane*2 +: 2]),
            .out_products(lane_out_products[lane*PRODUCT_BITS +: PRODUCT_BITS])
        );
    end

    // Accumulator
    logic               snap_valid;
    logic [1:0]         snap_slot;
    logic [27*56-1:0]   snap_sums;
    logic               snap_take;

    mfit_accumulator #(
        .LANES(LANES)
    ) u_accumulator (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .in_valid      (lane_out_valid[0]),
        .in_first      (lane_out_first[0]),
        .in_last       (lane_out_last[0]),
        .in_slot       (lane_out_slot[1:0]),
        .in_use        (lane_out_use),
        .in_products   (lane_out_products),
        .snap_valid    (snap_valid),
        .snap_slot     (snap_slot),
        .snap_sums     (snap_sums),
        .snap_take     (snap_take),
        .acc_ready     (acc_ready),
        .pass_done     (pass_done),
        .pass_done_slot(pass_done_slot)
    );

    // Solver
    mfit_solver #(
        .SLOTS(SLOTS)
    ) u_solver (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .snap_valid    (snap_valid),
        .snap_slot     (snap_slot),
        .snap_sums     (snap_sums),
        .snap_take     (snap_take),
        .res_valid     (res_valid),
        .res_slot      (res_slot),
        .res_params    (res_params),
        .res_degenerate(res_degenerate)
    );

    // Parameter store
    logic         ps_ir_valid;
    logic         ps_ir_ready;
    logic         ps_ir_bank;
    logic [7:0]   ps_ir_row;
    logic         ps_ir_rvalid;
    logic [127:0] ps_ir_rdata;
    logic         ps_rr_valid;
    logic         ps_rr_ready;
    logic         ps_rr_bank;
    logic [7:0]   ps_rr_row;
    logic         ps_rr_rvalid;
    logic [127:0] ps_rr_rdata;

    mfit_param_store u_param_store (
        .clk      (clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .wr_valid (ps_wr_valid),
        .wr_ready (ps_wr_ready),
        .wr_bank  (ps_wr_bank),
        .wr_row   (ps_wr_row),
        .wr_data  (ps_wr_data),
        .pr_valid (ps_pr_valid),
        .pr_ready (ps_pr_ready),
        .pr_bank  (ps_pr_bank),
        .pr_row   (ps_pr_row),
        .pr_rvalid(ps_pr_rvalid),
        .pr_rdata (ps_pr_rdata),
        .ir_valid (ps_ir_valid),
        .ir_ready (ps_ir_ready),
        .ir_bank  (ps_ir_bank),
        .ir_row   (ps_ir_row),
        .ir_rvalid(ps_ir_rvalid),
        .ir_rdata (ps_ir_rdata),
        .rr_valid (ps_rr_valid),
        .rr_ready (ps_rr_ready),
        .rr_bank  (ps_rr_bank),
        .rr_row   (ps_rr_row),
        .rr_rvalid(ps_rr_rvalid),
        .rr_rdata (ps_rr_rdata)
    );

    // Interpolator and parameter link
    mfit_interp u_interp (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .fit_frame_valid(fit_frame_valid),
        .fit_parity     (fit_parity),
        .cfg_rows       (cfg_rows),
        .rows_retired   (rows_retired),
        .caught_up      (interp_caught_up),
        .beats_pending  (beats_pending),
        .rd_valid       (ps_ir_valid),
        .rd_ready       (ps_ir_ready),
        .rd_bank        (ps_ir_bank),
        .rd_row         (ps_ir_row),
        .rd_rvalid      (ps_ir_rvalid),
        .rd_rdata       (ps_ir_rdata),
        .par_valid      (par_valid),
        .par_data       (par_data),
        .par_ready      (par_ready)
    );

    // Registers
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
        .ps_rd_valid       (ps_rr_valid),
        .ps_rd_ready       (ps_rr_ready),
        .ps_rd_bank        (ps_rr_bank),
        .ps_rd_row         (ps_rr_row),
        .ps_rd_rvalid      (ps_rr_rvalid),
        .ps_rd_rdata       (ps_rr_rdata)
    );

    // Scan outputs until the chains are stitched
    assign scan_out = '0;

endmodule
