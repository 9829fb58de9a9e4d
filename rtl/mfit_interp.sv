// Parameter interpolator

module mfit_interp (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         fit_frame_valid,
    input  logic         fit_parity,
    input  logic [7:0]   cfg_rows,
    input  logic [8:0]   rows_retired,
    output logic         caught_up,
    output logic         beats_pending,

    output logic         rd_valid,
    input  logic         rd_ready,
    output logic         rd_bank,
    output logic [7:0]   rd_row,
    input  logic         rd_rvalid,
    input  logic [127:0] rd_rdata,

    output logic         par_valid,
    output logic [127:0] par_data,
    input  logic         par_ready
);

    localparam int FIFO_DEPTH = 4;

    // Latch the frame context
    logic       frame_valid_q;
    logic       frame_parity_q;
    logic       frame_active_q;
    logic       latch_q;
    logic [7:0] frame_rows_q;
    logic       latch_start;
    logic       frame_gated_clk;

    assign latch_start = fit_frame_valid & ~frame_active_q & ~latch_q
                       & (~frame_valid_q | (frame_parity_q != fit_parity));

    assign caught_up = ~fit_frame_valid | (frame_valid_q & (frame_parity_q == fit_parity));

    mfit_clock_gate u_frame_gate (
        .clk        (clk),
        .enable     (latch_q),
        .test_enable(scan_en),
        .gated_clk  (frame_gated_clk)
    );

    always_ff @(posedge frame_gated_clk) begin
        frame_rows_q <= cfg_rows;
    end

    // Step through window rows, beats and fields
    logic [8:0] fill_count_q;
    logic [7:0] row_q;
    logic [3:0] beat_q;
    logic [2:0] field_q;
    logic       issue_q;
    logic       read_valid_q;
    logic       read_wait_q;
    logic       shift_only_q;
    logic       window_shift;
    logic [8:0] rows_available;
    logic       need_shift;
    logic       need_read;
    logic       row_first;
    logic       row_last;
    logic       field_last;
    logic       beat_last;
    logic [1:0] issue_entry_q;
    logic [2:0] fifo_count_q;
    logic [2:0] inflight_q;
    logic [3:0] reserved;
    logic       credit;
    logic       issue_next;

    assign rows_available = (frame_parity_q == fit_parity) ? rows_retired : 9'd256;
    assign need_shift     = frame_active_q & (fill_count_q < ({1'b0, row_q} + 9'd2));
    assign need_read      = fill_count_q < {1'b0, frame_rows_q};
    assign window_shift   = rd_rvalid | shift_only_q;

    assign row_first  = (row_q == 8'd0);
    assign row_last   = (row_q == frame_rows_q - 8'd1);
    assign field_last = (field_q == 3'd5);
    assign beat_last  = (beat_q == 4'd15);

    assign reserved = {1'b0, fifo_count_q} + {1'b0, inflight_q};
    assign credit   = reserved < 4'(FIFO_DEPTH);

    // Decide one cycle ahead, so that the select stage is gated by a flop
    always_comb begin
        if (issue_q) begin
            issue_next = ~field_last | (~beat_last & credit);
        end else begin
            issue_next = frame_active_q & ~need_shift & ~latch_q & credit;
        end
    end

    assign rd_valid = read_valid_q;
    assign rd_bank  = frame_parity_q;
    assign rd_row   = fill_count_q[7:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_valid_q  <= 1'b0;
            frame_parity_q <= 1'b0;
            frame_active_q <= 1'b0;
            latch_q        <= 1'b0;
            fill_count_q   <= '0;
            row_q          <= '0;
            beat_q         <= '0;
            field_q        <= '0;
            issue_q        <= 1'b0;
            read_valid_q   <= 1'b0;
            read_wait_q    <= 1'b0;
            shift_only_q   <= 1'b0;
        end else begin
            latch_q <= latch_start;
            issue_q <= issue_next;

            // Start a frame
            if (latch_q) begin
                frame_valid_q  <= 1'b1;
                frame_parity_q <= fit_parity;
                frame_active_q <= 1'b1;
                fill_count_q   <= '0;
                row_q          <= '0;
                beat_q         <= '0;
                field_q        <= '0;
            end

            // Fetch the next window row, or shift past the last row
            if (read_valid_q & rd_ready) begin
                read_valid_q <= 1'b0;
                read_wait_q  <= 1'b1;
            end else if (need_shift & need_read & ~read_valid_q & ~read_wait_q
                         & (rows_available > fill_count_q)) begin
                read_valid_q <= 1'b1;
            end
            if (rd_rvalid) begin
                read_wait_q <= 1'b0;
            end
            shift_only_q <= need_shift & ~need_read & ~shift_only_q;
            if (window_shift) begin
                fill_count_q <= fill_count_q + 9'd1;
            end

            // Step through fields, beats and rows
            if (issue_q) begin
                field_q <= field_last ? 3'd0 : field_q + 3'd1;
                if (field_last) begin
                    beat_q <= beat_q + 4'd1;
                    if (beat_last) begin
                        row_q <= row_q + 8'd1;
                        if (row_last) begin
                            frame_active_q <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // Hold a window of three rows
    logic [120:0] previous_q;
    logic [120:0] current_q;
    logic [120:0] next_q;
    logic         window_gated_clk;

    mfit_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_shift),
        .test_enable(scan_en),
        .gated_clk  (window_gated_clk)
    );

    // Shift without a read leaves the next row stale, and it is never used
    always_ff @(posedge window_gated_clk) begin
        previous_q <= current_q;
        current_q  <= next_q;
        next_q     <= rd_rvalid ? rd_rdata[120:0] : next_q;
    end

    // Select the operands of one field
    logic               lower;
    logic               interior;
    logic signed [19:0] previous_field;
    logic signed [19:0] current_field;
    logic signed [19:0] next_field;
    logic signed [19:0] select_a;
    logic signed [19:0] select_b;
    logic signed [20:0] select_d;
    logic signed [5:0]  select_m;
    logic [5:0]         select_field;
    logic [3:0]         select_entry;
    logic [2:0]         select_flags;

    assign lower    = ~beat_q[3];
    assign interior = lower ? ~row_first : ~row_last;

    function automatic logic [19:0] field_of(logic [120:0] word, logic [2:0] index);
        case (index)
            3'd0:    return word[19:0];
            3'd1:    return word[39:20];
            3'd2:    return word[59:40];
            3'd3:    return word[79:60];
            3'd4:    return word[99:80];
            default: return word[119:100];
        endcase
    endfunction

    assign previous_field = field_of(previous_q, field_q);
    assign current_field  = field_of(current_q, field_q);
    assign next_field     = field_of(next_q, field_q);

    always_comb begin
        select_a = lower ? previous_field : current_field;
        select_b = lower ? current_field : next_field;
        if (interior) begin
            select_d = 21'(select_b) - 21'(select_a);
        end else begin
            select_a = current_field;
            case (field_q)
                3'd0:    select_d = 21'(signed'(current_q[59:40]));
                3'd3:    select_d = 21'(signed'(current_q[119:100]));
                default: select_d = '0;
            endcase
        end
    end

    // Weight of the second row (interior) or the slope offset q = 2p - 15
    assign select_m = (interior & lower) ? 6'({2'b00, beat_q} * 2 + 17)
                                         : 6'({2'b00, beat_q} * 2) - 6'd15;

    assign select_field = 6'b000001 << field_q;
    assign select_entry = 4'b0001 << issue_entry_q;
    assign select_flags = {current_q[120], row_last & beat_last, row_first & (beat_q == 4'd0)};

    // Multiply, add and round one field a cycle
    logic               s1_valid_q;
    logic               s2_valid_q;
    logic               s3_valid_q;
    logic               s1_gated_clk;
    logic               s2_gated_clk;
    logic               s3_gated_clk;
    logic signed [19:0] s1_a_q;
    logic signed [20:0] s1_d_q;
    logic signed [5:0]  s1_m_q;
    logic               s1_interior_q;
    logic [12:0]        s1_tag_q;
    logic signed [19:0] s2_a_q;
    logic signed [26:0] s2_product_q;
    logic               s2_interior_q;
    logic [12:0]        s2_tag_q;
    logic signed [35:0] s3_sum_q;
    logic [12:0]        s3_tag_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid_q <= 1'b0;
            s2_valid_q <= 1'b0;
            s3_valid_q <= 1'b0;
        end else begin
            s1_valid_q <= issue_q;
            s2_valid_q <= s1_valid_q;
            s3_valid_q <= s2_valid_q;
        end
    end

    mfit_clock_gate u_s1_gate (
        .clk        (clk),
        .enable     (issue_q),
        .test_enable(scan_en),
        .gated_clk  (s1_gated_clk)
    );

    mfit_clock_gate u_s2_gate (
        .clk        (clk),
        .enable     (s1_valid_q),
        .test_enable(scan_en),
        .gated_clk  (s2_gated_clk)
    );

    mfit_clock_gate u_s3_gate (
        .clk        (clk),
        .enable     (s2_valid_q),
        .test_enable(scan_en),
        .gated_clk  (s3_gated_clk)
    );

    always_ff @(posedge s1_gated_clk) begin
        s1_a_q        <= select_a;
        s1_d_q        <= select_d;
        s1_m_q        <= select_m;
        s1_interior_q <= interior;
        s1_tag_q      <= {select_flags, select_entry, select_field};
    end

    always_ff @(posedge s2_gated_clk) begin
        s2_a_q        <= s1_a_q;
        s2_product_q  <= 27'(s1_m_q) * 27'(s1_d_q);
        s2_interior_q <= s1_interior_q;
        s2_tag_q      <= s1_tag_q;
    end

    // Interior sums are scaled by 256, so every field rounds at bit 13
    always_ff @(posedge s3_gated_clk) begin
        s3_sum_q <= (36'(s2_a_q) <<< 13)
                  + (s2_interior_q ? (36'(s2_product_q) <<< 8) : 36'(s2_product_q));
        s3_tag_q <= s2_tag_q;
    end

    // Round half to even and saturate
    logic signed [22:0] floor_value;
    logic               round_up;
    logic signed [23:0] rounded;
    logic signed [19:0] result;
    logic [5:0]         s3_field;
    logic [3:0]         s3_entry;
    logic [2:0]         s3_flags;

    assign floor_value = s3_sum_q[35:13];
    assign round_up    = s3_sum_q[12] & ((|s3_sum_q[11:0]) | floor_value[0]);
    assign rounded     = 24'(floor_value) + 24'(round_up);

    always_comb begin
        if (rounded > 24'sd524287) begin
            result = 20'sd524287;
        end else if (rounded < -24'sd524288) begin
            result = -20'sd524288;
        end else begin
            result = rounded[19:0];
        end
    end

    assign s3_field = s3_tag_q[5:0];
    assign s3_entry = s3_tag_q[9:6];
    assign s3_flags = s3_tag_q[12:10];

    // Collect the fields of each beat in the output FIFO
    logic [19:0] fifo_field [FIFO_DEPTH][6];
    logic [2:0]  fifo_flags [FIFO_DEPTH];
    logic [1:0]  read_entry_q;
    logic        fifo_nonempty_q;
    logic        push;
    logic        pop;
    logic        load;
    logic        out_valid_q;
    logic [2:0]  fifo_count_next;

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
        for (genvar field = 0; field < 6; field++) begin : g_field
            logic        field_gated_clk;
            logic [19:0] value_q;

            mfit_clock_gate u_field_gate (
                .clk        (clk),
                .enable     (s3_valid_q & s3_entry[entry] & s3_field[field]),
                .test_enable(scan_en),
                .gated_clk  (field_gated_clk)
            );

            always_ff @(posedge field_gated_clk) begin
                value_q <= result;
            end

            assign fifo_field[entry][field] = value_q;

            if (field == 0) begin : g_flags
                logic [2:0] flags_q;

                always_ff @(posedge field_gated_clk) begin
                    flags_q <= s3_flags;
                end

                assign fifo_flags[entry] = flags_q;
            end
        end
    end

    assign push = s3_valid_q & s3_field[5];

    // The port's ready is the load enable, so a beat leaves exactly once
    assign load = par_ready | ~out_valid_q;
    assign pop  = load & fifo_nonempty_q;

    assign fifo_count_next = fifo_count_q + 3'(push) - 3'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_count_q    <= '0;
            fifo_nonempty_q <= 1'b0;
            read_entry_q    <= '0;
            issue_entry_q   <= '0;
            inflight_q      <= '0;
            out_valid_q     <= 1'b0;
        end else begin
            fifo_count_q    <= fifo_count_next;
            fifo_nonempty_q <= fifo_count_next != 3'd0;
            if (pop) begin
                read_entry_q <= read_entry_q + 2'd1;
            end
            if (issue_q & field_last) begin
                issue_entry_q <= issue_entry_q + 2'd1;
            end
            inflight_q  <= inflight_q + 3'(issue_q & (field_q == 3'd0)) - 3'(push);
            out_valid_q <= load ? fifo_nonempty_q : out_valid_q;
        end
    end

    // Drive the link from the output register
    logic [122:0] head;
    logic [122:0] out_q;
    logic         out_gated_clk;

    always_comb begin
        head[122:120] = fifo_flags[read_entry_q];
        for (int field = 0; field < 6; field++) begin
            head[field * 20 +: 20] = fifo_field[read_entry_q][field];
        end
    end

    mfit_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (fifo_nonempty_q),
        .test_enable(scan_en),
        .gated_clk  (out_gated_clk)
    );

    always_ff @(posedge out_gated_clk) begin
        out_q <= load ? head : out_q;
    end

    assign par_valid = out_valid_q & ~rst;
    assign par_data  = {5'd0, out_q};

    assign beats_pending = latch_q | frame_active_q | (inflight_q != 3'd0) | fifo_nonempty_q | out_valid_q;

endmodule
