// Pass sequencer

module mfit_sequencer #(
    parameter int LANES = 2,
    parameter int SLOTS = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  frame_start,
    input  logic [8:0]            cfg_cols,
    input  logic [7:0]            cfg_rows,
    input  logic [2:0]            cfg_passes,
    input  logic                  cfg_prior,
    input  logic [8:0]            rows_done,
    output logic [8:0]            ring_limit_row,

    output logic                  rd_valid,
    output logic [7:0]            rd_row,
    output logic [7:0]            rd_col,
    output logic [LANES-1:0]      tag_active,
    output logic [1:0]            tag_y,
    output logic [1:0]            tag_slot,
    output logic                  tag_unit,
    output logic                  tag_first,
    output logic                  tag_last,

    output logic [SLOTS*120-1:0]  slot_params,
    input  logic                  acc_ready,
    input  logic                  pass_done,
    input  logic [1:0]            pass_done_slot,
    input  logic                  res_valid,
    input  logic [1:0]            res_slot,
    input  logic [119:0]          res_params,
    input  logic                  res_degenerate,

    output logic                  ps_wr_valid,
    input  logic                  ps_wr_ready,
    output logic                  ps_wr_bank,
    output logic [7:0]            ps_wr_row,
    output logic [127:0]          ps_wr_data,
    output logic                  ps_pr_valid,
    input  logic                  ps_pr_ready,
    output logic                  ps_pr_bank,
    output logic [7:0]            ps_pr_row,
    input  logic                  ps_pr_rvalid,
    input  logic [127:0]          ps_pr_rdata,

    output logic                  fit_busy,
    output logic                  fit_frame_valid,
    output logic                  fit_parity,
    output logic [8:0]            rows_retired,
    output logic                  event_fallback_row,
    output logic                  latency_valid,
    output logic [9:0]            latency_cycles
);

    localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;
    localparam int RING_ROWS = 8;
    localparam int SHORT_PASS = 64;

    // Shortest column count that makes a window of two or three rows take at
    // least SHORT_PASS issue cycles
    localparam int LONG_COLS_TWO   = LANES * ((SHORT_PASS + 1) / 2 - 1) + 1;
    localparam int LONG_COLS_THREE = LANES * ((SHORT_PASS + 2) / 3 - 1) + 1;

    typedef enum logic [1:0] {
        ENTER_IDLE,
        ENTER_READ,
        ENTER_WAIT,
        ENTER_ZERO
    } enter_state_t;

    // Handshake and control state
    logic                    busy_q;
    enter_state_t            enter_state;
    logic                    entry_done_q;
    logic                    retire_write_q;
    logic                    retire_done_q;
    logic                    fallback_q;
    logic                    latency_valid_q;
    logic [1:0]              turn_q;
    logic [1:0]              outstanding_q;
    logic                    armed_q;

    logic [SLOTS-1:0]        active_q;
    logic [SLOTS-1:0][2:0]   passes_q;
    logic [SLOTS-1:0]        pending_q;
    logic [SLOTS-1:0]        degenerate_q;
    logic [SLOTS-1:0]        counting_q;

    // Gated groups
    logic                    parity_q;
    logic                    frame_valid_q;
    logic                    prior_frame_q;
    logic [7:0]              prior_rows_q;

    logic [8:0]              rows_retired_q;
    logic [8:0]              limit_q;
    logic [1:0]              retire_slot_q;

    logic [7:0]              next_row_q;
    logic [1:0]              enter_slot_q;

    logic [SLOTS-1:0][119:0] set_q;
    logic [SLOTS-1:0][7:0]   row_q;
    logic [SLOTS-1:0]        unit_q;
    logic [SLOTS-1:0][9:0]   wait_count_q;

    logic                    rd_valid_q;
    logic [7:0]              rd_row_q;
    logic [7:0]              rd_col_q;
    logic [7:0]              last_row_q;
    logic [LANES-1:0]        active_lanes_q;
    logic [1:0]              y_q;
    logic [1:0]              slot_q;
    logic                    unit_tag_q;
    logic                    first_q;
    logic                    last_q;

    logic [9:0]              latency_q;

    // Slot indexes
    logic [SLOT_BITS-1:0]    turn;
    logic [SLOT_BITS-1:0]    enter_slot;
    logic [SLOT_BITS-1:0]    retire_slot;
    logic [SLOT_BITS-1:0]    result_index;

    assign turn         = turn_q[SLOT_BITS-1:0];
    assign enter_slot   = enter_slot_q[SLOT_BITS-1:0];
    assign retire_slot  = retire_slot_q[SLOT_BITS-1:0];
    assign result_index = res_slot[SLOT_BITS-1:0];

    // Frame
    logic frame_clk;

    mfit_clock_gate u_frame_gate (
        .clk        (clk),
        .enable     (frame_start | rst),
        .test_enable(scan_en),
        .gated_clk  (frame_clk)
    );

    // A frame that started after another can only have done so once every
    // row of the earlier frame retired, so a valid earlier frame is complete.
    always_ff @(posedge frame_clk) begin
        if (rst) begin
            parity_q      <= 1'b0;
            frame_valid_q <= 1'b0;
            prior_frame_q <= 1'b0;
            prior_rows_q  <= '0;
        end else begin
            parity_q      <= ~parity_q;
            frame_valid_q <= 1'b1;
            prior_frame_q <= frame_valid_q;
            prior_rows_q  <= cfg_rows;
        end
    end

    // Row entry
    logic             rows_remain;
    logic             prior_exists;
    logic             entry_start;
    logic             entry_load;
    logic [SLOTS-1:0] entry_load_slot;
    logic             enter_clk;

    assign rows_remain  = busy_q & ({1'b0, next_row_q} < {1'b0, cfg_rows});
    assign prior_exists = cfg_prior & prior_frame_q & (next_row_q < prior_rows_q);
    assign entry_start  = (enter_state == ENTER_IDLE) & rows_remain & ~frame_start & ~entry_done_q
                        & ~active_q[enter_slot];
    assign entry_load   = ((enter_state == ENTER_WAIT) & ps_pr_rvalid) | (enter_state == ENTER_ZERO);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry_load
        assign entry_load_slot[slot] = entry_load & (enter_slot_q == 2'(slot));
    end

    always_ff @(posedge clk) begin
        if (rst | frame_start) begin
            enter_state  <= ENTER_IDLE;
            entry_done_q <= 1'b0;
        end else begin
            entry_done_q <= entry_load;

            case (enter_state)
                ENTER_IDLE: begin
                    if (entry_start) begin
                        enter_state <= prior_exists ? ENTER_READ : ENTER_ZERO;
                    end
                end
                ENTER_READ: begin
                    if (ps_pr_ready) begin
                        enter_state <= ENTER_WAIT;
                    end
                end
                ENTER_WAIT: begin
                    if (ps_pr_rvalid) begin
                        enter_state <= ENTER_IDLE;
                    end
                end
                default: begin
                    enter_state <= ENTER_IDLE;
                end
            endcase
        end
    end

    assign ps_pr_valid = enter_state == ENTER_READ;
    assign ps_pr_bank  = ~parity_q;
    assign ps_pr_row   = next_row_q;

    // Step the entry pointers a cycle after each entry
    mfit_clock_gate u_enter_gate (
        .clk        (clk),
        .enable     (entry_done_q | frame_start | rst),
        .test_enable(scan_en),
        .gated_clk  (enter_clk)
    );

    always_ff @(posedge enter_clk) begin
        if (rst | frame_start) begin
            next_row_q   <= '0;
            enter_slot_q <= '0;
        end else begin
            next_row_q   <= next_row_q + 8'd1;
            enter_slot_q <= (enter_slot_q == 2'(SLOTS - 1)) ? 2'd0 : enter_slot_q + 2'd1;
        end
    end

    // Slot parameter sets and rows
    // A set loads from the prior word, from zero, or from a solve that is not
    // degenerate. The enables are decodes of the solver's and the store's
    // output flops and of the entry state.
    logic [SLOTS-1:0] result_slot;
    logic [SLOTS-1:0] result_load;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic         set_clk;
        logic         entry_clk;
        logic [119:0] params_q;
        logic [7:0]   slot_row_q;
        logic         slot_unit_q;

        assign result_slot[slot] = res_valid & (res_slot == 2'(slot));
        assign result_load[slot] = result_slot[slot] & ~res_degenerate;

        mfit_clock_gate u_set_gate (
            .clk        (clk),
            .enable     (entry_load_slot[slot] | result_load[slot]),
            .test_enable(scan_en),
            .gated_clk  (set_clk)
        );

        always_ff @(posedge set_clk) begin
            if (result_slot[slot]) begin
                params_q <= res_params;
            end else if ((enter_state == ENTER_ZERO) | ps_pr_rdata[120]) begin
                params_q <= '0;
            end else begin
                params_q <= ps_pr_rdata[119:0];
            end
        end

        mfit_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (entry_load_slot[slot]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        // Without a usable prior the first pass runs on unit weights
        always_ff @(posedge entry_clk) begin
            slot_row_q  <= next_row_q;
            slot_unit_q <= (enter_state == ENTER_ZERO) | ps_pr_rdata[120];
        end

        assign set_q[slot]                  = params_q;
        assign row_q[slot]                  = slot_row_q;
        assign unit_q[slot]                 = slot_unit_q;
        assign slot_params[slot*120 +: 120] = params_q;
    end

    // Pass start conditions for each slot
    // The ring and pass-length checks are registered. A row entering the slot
    // clears them for a cycle, so that a result for the slot's previous row
    // never stands for the new one.
    logic [SLOTS-1:0] slot_ready;
    logic [SLOTS-1:0] slot_finished;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_ready
        logic       top_row;
        logic       bottom_row;
        logic [8:0] rows_needed;
        logic       long_pass;
        logic       ring_ready_q;
        logic       long_pass_q;
        logic       accumulator_ready;

        assign top_row     = row_q[slot] == 8'd0;
        assign bottom_row  = row_q[slot] == cfg_rows - 8'd1;
        assign rows_needed = bottom_row ? {1'b0, cfg_rows} : {1'b0, row_q[slot]} + 9'd2;
        assign long_pass   = (top_row | bottom_row) ? (cfg_cols >= 9'(LONG_COLS_TWO))
                                                    : (cfg_cols >= 9'(LONG_COLS_THREE));

        always_ff @(posedge clk) begin
            if (rst | entry_load_slot[slot]) begin
                ring_ready_q <= 1'b0;
                long_pass_q  <= 1'b0;
            end else begin
                ring_ready_q <= rows_done >= rows_needed;
                long_pass_q  <= long_pass;
            end
        end

        // A short pass could finish before the previous snapshot is taken,
        // so it starts only with the lanes and the accumulator empty.
        assign accumulator_ready = long_pass_q
                                 | (acc_ready & (outstanding_q == 2'd0) & ~rd_valid_q);

        assign slot_finished[slot] = passes_q[slot] == cfg_passes;
        assign slot_ready[slot]    = active_q[slot] & ~pending_q[slot] & ~slot_finished[slot]
                                   & ring_ready_q & accumulator_ready;
    end

    // Round-robin turn
    logic lanes_free;
    logic start_condition;
    logic issue_enable;
    logic start;
    logic skip;

    assign lanes_free      = ~rd_valid_q | last_q;
    assign start_condition = lanes_free & slot_ready[turn] & ~frame_start;
    assign issue_enable    = rd_valid_q | armed_q;
    assign start           = start_condition & issue_enable;

    // Pass over a slot that will not need the lanes again in this frame.
    assign skip = busy_q & ~start & ~rows_remain & (~active_q[turn] | slot_finished[turn]);

    always_ff @(posedge clk) begin
        if (rst | frame_start) begin
            turn_q  <= '0;
            armed_q       <= 1'b0;
        end else begin
            armed_q <= start_condition;
            if (start | skip) begin
                turn_q <= (turn_q == 2'(SLOTS - 1)) ? 2'd0 : turn_q + 2'd1;
            end
        end
    end

    // Passes in the lanes or the accumulator
    logic pass_issued;

    assign pass_issued = rd_valid_q & last_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding_q <= '0;
        end else begin
            outstanding_q <= outstanding_q + 2'(pass_issued) - 2'(pass_done);
        end
    end

    // Issue
    // The row-end flag marks the last column step of a window row, so that the
    // next issue's position and tags come from flops and parallel compares.
    logic             issue_clk;
    logic             row_end_q;
    logic [7:0]       start_slot_row;
    logic             narrow;
    logic [9:0]       step_col;
    logic [9:0]       after_step_col;
    logic             step_row_end;

    assign start_slot_row = row_q[turn];
    assign narrow         = cfg_cols <= 9'(LANES);
    assign step_col       = {2'b0, rd_col_q} + 10'(LANES);
    assign after_step_col = {2'b0, rd_col_q} + 10'(2 * LANES);
    assign step_row_end   = after_step_col >= {1'b0, cfg_cols};

    mfit_clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (issue_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        if (rst) begin
            rd_valid_q     <= 1'b0;
            rd_row_q       <= '0;
            rd_col_q       <= '0;
            last_row_q     <= '0;
            active_lanes_q <= '0;
            y_q            <= '0;
            slot_q         <= '0;
            unit_tag_q     <= 1'b0;
            first_q        <= 1'b0;
            last_q         <= 1'b0;
            row_end_q      <= 1'b0;
        end else if (start) begin
            rd_valid_q <= 1'b1;
            rd_row_q   <= (start_slot_row == 8'd0) ? 8'd0 : start_slot_row - 8'd1;
            rd_col_q   <= '0;
            last_row_q <= (start_slot_row == cfg_rows - 8'd1) ? start_slot_row : start_slot_row + 8'd1;
            y_q        <= (start_slot_row == 8'd0) ? 2'b00 : 2'b11;
            slot_q     <= turn_q;
            unit_tag_q <= (passes_q[turn] == 3'd0) & unit_q[turn];
            first_q    <= 1'b1;
            last_q     <= 1'b0;
            row_end_q  <= narrow;

            for (int lane = 0; lane < LANES; lane++) begin
                active_lanes_q[lane] <= 9'(lane) < cfg_cols;
            end
        end else if (rd_valid_q & ~last_q) begin
            first_q <= 1'b0;

            // Step to the next window row, or along the row
            if (row_end_q) begin
                rd_row_q  <= rd_row_q + 8'd1;
                rd_col_q  <= '0;
                y_q       <= y_q + 2'b01;
                last_q    <= (rd_row_q + 8'd1 == last_row_q) & narrow;
                row_end_q <= narrow;

                for (int lane = 0; lane < LANES; lane++) begin
                    active_lanes_q[lane] <= 9'(lane) < cfg_cols;
                end
            end else begin
                rd_col_q  <= step_col[7:0];
                last_q    <= (rd_row_q == last_row_q) & step_row_end;
                row_end_q <= step_row_end;

                for (int lane = 0; lane < LANES; lane++) begin
                    active_lanes_q[lane] <= step_col + 10'(lane) < {1'b0, cfg_cols};
                end
            end
        end else begin
            rd_valid_q <= 1'b0;
            first_q    <= 1'b0;
            last_q     <= 1'b0;
        end
    end

    assign rd_valid   = rd_valid_q;
    assign rd_row     = rd_row_q;
    assign rd_col     = rd_col_q;
    assign tag_active = active_lanes_q;
    assign tag_y      = y_q;
    assign tag_slot   = slot_q;
    assign tag_unit   = unit_tag_q;
    assign tag_first  = first_q;
    assign tag_last   = last_q;

    // Retire in row order
    logic retire_fire;

    assign retire_fire = retire_write_q & ps_wr_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            retire_write_q <= 1'b0;
            retire_done_q  <= 1'b0;
            fallback_q     <= 1'b0;
        end else begin
            retire_done_q <= retire_fire;
            fallback_q    <= retire_fire & degenerate_q[retire_slot];

            if (retire_fire) begin
                retire_write_q <= 1'b0;
            end else if (~retire_done_q & active_q[retire_slot] & slot_finished[retire_slot]
                         & ~pending_q[retire_slot]) begin
                retire_write_q <= 1'b1;
            end
        end
    end

    assign ps_wr_valid = retire_write_q;
    assign ps_wr_bank  = parity_q;
    assign ps_wr_row   = row_q[retire_slot];
    assign ps_wr_data  = {7'b0, degenerate_q[retire_slot], set_q[retire_slot]};

    // Count retired rows a cycle after each store write
    logic retire_clk;
    logic last_retire;

    assign last_retire = rows_retired_q + 9'd1 == {1'b0, cfg_rows};

    mfit_clock_gate u_retire_gate (
        .clk        (clk),
        .enable     (retire_done_q | frame_start | rst),
        .test_enable(scan_en),
        .gated_clk  (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
        if (rst | frame_start) begin
            rows_retired_q <= '0;
            limit_q        <= 9'(RING_ROWS);
            retire_slot_q  <= '0;
        end else begin
            rows_retired_q <= rows_retired_q + 9'd1;
            limit_q        <= rows_retired_q + 9'(RING_ROWS);
            retire_slot_q  <= (retire_slot_q == 2'(SLOTS - 1)) ? 2'd0 : retire_slot_q + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else if (frame_start) begin
            busy_q <= 1'b1;
        end else if (retire_done_q & last_retire) begin
            busy_q <= 1'b0;
        end
    end

    // Slot state
    always_ff @(posedge clk) begin
        if (rst | frame_start) begin
            active_q     <= '0;
            passes_q     <= '0;
            pending_q    <= '0;
            degenerate_q <= '0;
            counting_q   <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (entry_load_slot[slot]) begin
                    active_q[slot]     <= 1'b1;
                    passes_q[slot]     <= '0;
                    degenerate_q[slot] <= 1'b0;
                end

                if (retire_fire & (retire_slot_q == 2'(slot))) begin
                    active_q[slot] <= 1'b0;
                end

                if (start & (turn_q == 2'(slot))) begin
                    passes_q[slot]  <= passes_q[slot] + 3'd1;
                    pending_q[slot] <= 1'b1;
                end

                if (pass_done & (pass_done_slot == 2'(slot))) begin
                    counting_q[slot] <= 1'b1;
                end

                if (result_slot[slot]) begin
                    pending_q[slot]    <= 1'b0;
                    degenerate_q[slot] <= res_degenerate;
                    counting_q[slot]   <= 1'b0;
                end
            end
        end
    end

    // Solve latency
    // The accumulator adds a pass's last tile two cycles before pass_done
    // (the snapshot load lies between), and the new set is visible the cycle
    // after res_valid. The counter runs from the cycle after pass_done to the
    // cycle before res_valid, so four cycles are added.
    logic [SLOTS-1:0] latency_clk;
    logic [10:0]      latency_sum;
    logic             output_clk;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_latency
        logic [9:0] count_q;

        mfit_clock_gate u_gate (
            .clk        (clk),
            .enable     (counting_q[slot] | rst),
            .test_enable(scan_en),
            .gated_clk  (latency_clk[slot])
        );

        always_ff @(posedge latency_clk[slot]) begin
            if (rst | result_slot[slot]) begin
                count_q <= '0;
            end else if (count_q != 10'h3ff) begin
                count_q <= count_q + 10'd1;
            end
        end

        assign wait_count_q[slot] = count_q;
    end

    assign latency_sum = {1'b0, wait_count_q[result_index]} + 11'd4;

    mfit_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (res_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            latency_q <= '0;
        end else begin
            latency_q <= latency_sum[10] ? 10'h3ff : latency_sum[9:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            latency_valid_q <= 1'b0;
        end else begin
            latency_valid_q <= res_valid;
        end
    end

    // Outputs
    assign ring_limit_row     = limit_q;
    assign fit_busy           = busy_q;
    assign fit_frame_valid    = frame_valid_q;
    assign fit_parity         = parity_q;
    assign rows_retired       = rows_retired_q;
    assign event_fallback_row = fallback_q;
    assign latency_valid      = latency_valid_q;
    assign latency_cycles     = latency_q;

endmodule
