// Cholesky solver

module mfit_solver #(
    parameter int SLOTS = 2
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic               snap_valid,
    input  logic [1:0]         snap_slot,
    input  logic [27*56-1:0]   snap_sums,
    output logic               snap_take,

    output logic               res_valid,
    output logic [1:0]         res_slot,
    output logic [119:0]       res_params,
    output logic               res_degenerate
);

    localparam int PIPES = 2;
    localparam int SUMS = 27;
    localparam int TAG_BITS = 7;
    localparam int SLOT_BITS = $clog2(SLOTS);

    // An op that overwrites a converted sum may issue from this conversion
    // index on: its write, five cycles after the issue, then lands after
    // the last conversion write, two cycles after index 26.
    localparam int SAFE_INDEX = SUMS + 2 - 5 - 1;

    // Bank register of each sum, in the order of the snapshot
    function automatic logic [4:0] sum_register(input logic [4:0] index);
        int position;
        sum_register = index;
        position = 0;
        for (int m = 0; m < 6; m++) begin
            for (int n = m; n < 6; n++) begin
                if (index == 5'(position)) begin
                    sum_register = 5'(n * (n + 1) / 2 + m);
                end
                position++;
            end
        end
    endfunction

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    // Output field from r = q * scale + 1.5 * 2^23. In range the exponent
    // is 150 and the integer sits in the fraction, offset by 2^22.
    function automatic logic [19:0] field(input logic [31:0] r);
        logic signed [23:0] value;
        value = $signed({1'b0, r[22:0]}) - 24'sd4194304;
        if (r[30:23] == 8'hff && r[22:0] != 23'd0) begin
            field = 20'd0;
        end else if (r[31] || r[30:23] < 8'd150) begin
            field = 20'h80000;
        end else if (r[30:23] > 8'd150 || value > 24'sd524287) begin
            field = 20'h7ffff;
        end else if (value < -24'sd524288) begin
            field = 20'h80000;
        end else begin
            field = value[19:0];
        end
    endfunction

    // Conversion of the snapshot, one sum a cycle
    logic       conv_finished;
    logic [4:0] conv_index;
    logic       conv_valid;

    assign conv_valid = snap_valid && !conv_finished;

    always_ff @(posedge clk) begin
        if (rst || !snap_valid) begin
            conv_index    <= '0;
            conv_finished <= 1'b0;
        end else if (conv_valid) begin
            conv_index    <= conv_index + 5'd1;
            conv_finished <= (conv_index == 5'(SUMS - 1));
        end
    end

    logic [55:0] conv_value;

    always_comb begin
        conv_value = '0;
        for (int k = 0; k < SUMS; k++) begin
            if (conv_index == 5'(k)) begin
                conv_value = snap_sums[k * 56 +: 56];
            end
        end
    end

    logic                conv_ahead;
    logic [TAG_BITS-1:0] conv_ahead_tag;
    logic [31:0]         conv_result;

    mfit_int_to_float #(
        .TAG_BITS(TAG_BITS)
    ) u_convert (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (conv_valid),
        .in_value   (conv_value),
        .in_tag     ({snap_slot, sum_register(conv_index)}),
        .ahead_valid(conv_ahead),
        .ahead_tag  (conv_ahead_tag),
        .out_result (conv_result)
    );

    // Release the snapshot in the cycle its last sum is written. The last
    // sum, B[5], is the only one placed in register 26.
    always_ff @(posedge clk) begin
        if (rst) begin
            snap_take <= 1'b0;
        end else begin
            snap_take <= conv_ahead && conv_ahead_tag[4:0] == 5'(SUMS - 1);
        end
    end

    // Contexts
    logic [SLOTS-1:0]        request;
    logic [SLOTS-1:0]        grant;
    logic [SLOTS-1:0]        finished;
    logic [SLOTS-1:0]        release_result;
    logic [SLOTS-1:0]        degenerate;
    logic [31:0]             operand_a [SLOTS];
    logic [31:0]             operand_b [SLOTS];
    logic [31:0]             operand_c [SLOTS];
    logic [4:0]              operand_dst [SLOTS];
    logic [191:0]            results [SLOTS];

    logic [PIPES-1:0]        pipe_ahead;
    logic [TAG_BITS-1:0]     pipe_ahead_tag [PIPES];
    logic [PIPES-1:0]        pipe_out_valid;
    logic [31:0]             pipe_result [PIPES];
    logic [TAG_BITS-1:0]     pipe_out_tag [PIPES];

    for (genvar s = 0; s < SLOTS; s++) begin : g_context
        logic [1:0] ahead;

        for (genvar p = 0; p < PIPES; p++) begin : g_ahead
            assign ahead[p] = pipe_ahead[p] && pipe_ahead_tag[p][6:5] == 2'(s);
        end

        mfit_solver_context u_context (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .start         (conv_valid && conv_index == 5'd0 && snap_slot == 2'(s)),
            .sums_safe     (conv_valid && conv_index == 5'(SAFE_INDEX) && snap_slot == 2'(s)),
            .conv_ahead    (conv_ahead && conv_ahead_tag[6:5] == 2'(s)),
            .conv_ahead_reg(conv_ahead_tag[4:0]),
            .conv_result   (conv_result),
            .pipe_ahead    (ahead),
            .pipe_ahead_reg({pipe_ahead_tag[1][4:0], pipe_ahead_tag[0][4:0]}),
            .pipe_result   ({pipe_result[1], pipe_result[0]}),
            .request       (request[s]),
            .grant         (grant[s]),
            .operand_a     (operand_a[s]),
            .operand_b     (operand_b[s]),
            .operand_c     (operand_c[s]),
            .operand_dst   (operand_dst[s]),
            .finished      (finished[s]),
            .release_result(release_result[s]),
            .degenerate    (degenerate[s]),
            .results       (results[s])
        );
    end

    // Issue. With two contexts each owns a pipeline. With three, any two
    // may issue in a cycle; when all three ask, the one left out last time
    // goes first and the rest take turns.
    logic [PIPES-1:0] pipe_busy;
    logic [1:0]       pipe_context [PIPES];

    if (SLOTS == 2) begin : g_owned
        assign grant = request;

        always_ff @(posedge clk) begin
            if (rst) begin
                pipe_busy <= '0;
            end else begin
                pipe_busy <= request;
            end
        end

        assign pipe_context[0] = 2'd0;
        assign pipe_context[1] = 2'd1;
    end else begin : g_shared
        logic [1:0] turn;
        logic       skipped_valid;
        logic [1:0] skipped;
        logic [1:0] loser;
        logic       crowded;

        assign crowded = &request;

        always_comb begin
            if (skipped_valid && skipped == next_slot(next_slot(turn))) begin
                loser = next_slot(turn);
            end else begin
                loser = next_slot(next_slot(turn));
            end
        end

        for (genvar s = 0; s < SLOTS; s++) begin : g_grant
            assign grant[s] = request[s] && !(crowded && loser == 2'(s));
        end

        logic [1:0] first_granted;
        logic [1:0] last_granted;

        always_comb begin
            first_granted = 2'd0;
            for (int s = SLOTS - 1; s >= 0; s--) begin
                if (grant[s]) first_granted = 2'(s);
            end
            last_granted = 2'd0;
            for (int s = 0; s < SLOTS; s++) begin
                if (grant[s]) last_granted = 2'(s);
            end
        end

        logic [1:0] granted_count;

        always_comb begin
            granted_count = '0;
            for (int s = 0; s < SLOTS; s++) begin
                granted_count = granted_count + 2'(grant[s]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                turn          <= '0;
                skipped_valid <= 1'b0;
                skipped       <= '0;
                pipe_busy     <= '0;
            end else begin
                turn          <= next_slot(turn);
                skipped_valid <= crowded;
                skipped       <= loser;
                pipe_busy     <= {granted_count == 2'd2, granted_count != 2'd0};
            end
        end

        logic [1:0] context_first;
        logic [1:0] context_last;

        always_ff @(posedge clk) begin
            context_first <= first_granted;
            context_last  <= last_granted;
        end

        assign pipe_context[0] = context_first;
        assign pipe_context[1] = context_last;
    end

    // Pipelines
    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
        logic [SLOT_BITS-1:0] owner;

        assign owner = pipe_context[p][SLOT_BITS-1:0];

        mfit_fma #(
            .TAG_BITS(TAG_BITS)
        ) u_fma (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .in_valid   (pipe_busy[p]),
            .in_a       (operand_a[owner]),
            .in_b       (operand_b[owner]),
            .in_c       (operand_c[owner]),
            .in_tag     ({pipe_context[p], operand_dst[owner]}),
            .ahead_valid(pipe_ahead[p]),
            .ahead_tag  (pipe_ahead_tag[p]),
            .out_valid  (pipe_out_valid[p]),
            .out_result (pipe_result[p]),
            .out_tag    (pipe_out_tag[p])
        );
    end

    // Result, one problem at a time
    logic       select_valid;
    logic [1:0] select_slot;
    logic [1:0] chosen;

    always_comb begin
        chosen = 2'd0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (finished[s]) chosen = 2'(s);
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_release
        assign release_result[s] = !select_valid && finished[s] && chosen == 2'(s);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            res_valid    <= 1'b0;
        end else begin
            select_valid <= !select_valid && (finished != '0);
            res_valid    <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!select_valid) begin
            select_slot <= chosen;
        end
    end

    logic result_clk;

    mfit_clock_gate u_gate_result (
        .clk        (clk),
        .enable     (select_valid),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    logic [SLOT_BITS-1:0] select_index;

    assign select_index = select_slot[SLOT_BITS-1:0];

    always_ff @(posedge result_clk) begin
        res_slot       <= select_slot;
        res_degenerate <= degenerate[select_index];
        for (int i = 0; i < 6; i++) begin
            res_params[i * 20 +: 20] <= field(results[select_index][i * 32 +: 32]);
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(snap_valid && 32'(snap_slot) >= SLOTS))
                else $error("snapshot for slot %0d of %0d", snap_slot, SLOTS);
        end
    end

    for (genvar p = 0; p < PIPES; p++) begin : g_check
        assert property (@(posedge clk) disable iff (rst !== 1'b0)
                         pipe_out_valid[p] == $past(pipe_ahead[p])
                         && (!pipe_out_valid[p] || pipe_out_tag[p] == $past(pipe_ahead_tag[p])))
            else $error("pipeline %0d wrote a result other than announced", p);
    end

endmodule
