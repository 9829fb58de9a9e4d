// Solver problem context

module mfit_solver_context (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         start,
    input  logic         sums_safe,
    input  logic         conv_ahead,
    input  logic [4:0]   conv_ahead_reg,
    input  logic [31:0]  conv_result,

    input  logic [1:0]   pipe_ahead,
    input  logic [9:0]   pipe_ahead_reg,
    input  logic [63:0]  pipe_result,

    output logic         request,
    input  logic         grant,

    output logic [31:0]  operand_a,
    output logic [31:0]  operand_b,
    output logic [31:0]  operand_c,
    output logic [4:0]   operand_dst,

    output logic         finished,
    input  logic         release_result,
    output logic         degenerate,
    output logic [191:0] results
);

    localparam int BANK_SIZE = 32;
    localparam int SUMS = 27;

    localparam logic [31:0] SIXTEEN       = 32'h4180_0000;
    localparam logic [31:0] FOUR_THOUSAND = 32'h4580_0000;
    localparam logic [31:0] MINUS_ZERO    = 32'h8000_0000;
    localparam logic [31:0] THREE_HALVES  = 32'h3fc0_0000;
    localparam logic [31:0] ROUNDING      = 32'h4b40_0000;
    localparam logic [31:0] ONE           = 32'h3f80_0000;

    // Control state
    typedef enum logic [1:0] {
        IDLE,
        BUSY,
        DONE
    } state_t;

    state_t           state;
    logic [7:0]       pc;
    logic [31:0]      pending;
    logic [31:0]      write_now;
    logic             write_from_conv;
    logic             write_from_pipe1;
    logic             safe;

    // Head of the program
    logic       head_valid;
    logic [4:0] head_dst;
    logic [4:0] head_a;
    logic       head_neg;
    logic [1:0] head_mode;
    logic [5:0] head_b;
    logic [5:0] head_c;
    logic       head_pivot;
    logic       head_bound;

    mfit_solver_program u_program (
        .index    (pc),
        .valid    (head_valid),
        .dst      (head_dst),
        .src_a    (head_a),
        .neg_a    (head_neg),
        .mode_a   (head_mode),
        .src_b    (head_b),
        .src_c    (head_c),
        .pivot    (head_pivot),
        .bound    (head_bound)
    );

    // Issue when every operand and the destination are settled. A value
    // written at the end of this cycle counts as settled, because the
    // operands are read in the next cycle.
    function automatic logic settled(input logic [5:0] code, input logic [31:0] busy);
        return code[5] || !busy[code[4:0]];
    endfunction

    logic [31:0] busy_regs;
    logic        operands_ready;

    assign busy_regs = pending & ~write_now;
    assign operands_ready = settled({1'b0, head_a}, busy_regs) && settled(head_b, busy_regs)
                            && settled(head_c, busy_regs) && settled({1'b0, head_dst}, busy_regs)
                            && (head_dst >= 5'(SUMS) || safe);

    assign request = (state == BUSY) && head_valid && operands_ready;

    // Program counter and scoreboard
    logic [31:0] issue_mask;

    assign issue_mask = grant ? (32'd1 << head_dst) : 32'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            state   <= IDLE;
            pc      <= '0;
            pending <= '0;
            safe    <= 1'b0;
        end else begin
            if (start) begin
                state   <= BUSY;
                pc      <= '0;
                pending <= {5'b00000, {SUMS{1'b1}}};
                safe    <= 1'b0;
            end else begin
                pending <= (pending & ~write_now) | issue_mask;
                if (grant) begin
                    pc <= pc + 8'd1;
                end
                if (sums_safe) begin
                    safe <= 1'b1;
                end
                if (state == BUSY && !head_valid && pending == '0) begin
                    state <= DONE;
                end
                if (release_result) begin
                    state <= IDLE;
                end
            end
        end
    end

    assign finished = (state == DONE);

    // Write enables, decoded one cycle ahead of the write
    logic [31:0] write_next;

    always_comb begin
        write_next = '0;
        if (conv_ahead) begin
            write_next[conv_ahead_reg] = 1'b1;
        end
        if (pipe_ahead[0]) begin
            write_next[pipe_ahead_reg[4:0]] = 1'b1;
        end
        if (pipe_ahead[1]) begin
            write_next[pipe_ahead_reg[9:5]] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_now        <= '0;
            write_from_conv  <= 1'b0;
            write_from_pipe1 <= 1'b0;
        end else begin
            write_now        <= write_next;
            write_from_conv  <= conv_ahead;
            write_from_pipe1 <= pipe_ahead[1];
        end
    end

    // Register bank. The converted sums and the pipeline results share the
    // first 27 registers, which the scoreboard never lets both write at once.
    logic [31:0] bank [BANK_SIZE];
    logic [31:0] pipe_data;
    logic [31:0] sum_data;

    assign pipe_data = write_from_pipe1 ? pipe_result[63:32] : pipe_result[31:0];
    assign sum_data  = write_from_conv ? conv_result : pipe_data;

    for (genvar r = 0; r < BANK_SIZE; r++) begin : g_bank
        logic        bank_clk;
        logic [31:0] word;

        mfit_clock_gate u_gate (
            .clk        (clk),
            .enable     (write_now[r]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk)
        );

        if (r < SUMS) begin : g_sum
            always_ff @(posedge bank_clk) word <= sum_data;
        end else begin : g_temp
            always_ff @(posedge bank_clk) word <= pipe_data;
        end

        assign bank[r] = word;
    end

    // Read stage, one cycle after the issue
    logic       read_valid;
    logic [4:0] read_dst;
    logic [4:0] read_a;
    logic       read_neg;
    logic [1:0] read_mode;
    logic [5:0] read_b;
    logic [5:0] read_c;
    logic       read_pivot;
    logic       read_bound;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= grant;
        end
    end

    always_ff @(posedge clk) begin
        read_dst   <= head_dst;
        read_a     <= head_a;
        read_neg   <= head_neg;
        read_mode  <= head_mode;
        read_b     <= head_b;
        read_c     <= head_c;
        read_pivot <= head_pivot;
        read_bound <= head_bound;
    end

    logic [31:0] raw_a;
    logic [31:0] seed;
    logic [31:0] seed_square;
    logic [31:0] half;
    logic [31:0] value_a;

    assign raw_a = bank[read_a];

    // The seed and its square, which is exact and so equals t = mul(y0, y0)
    mfit_rsqrt_seed u_seed (
        .d          (raw_a),
        .seed       (seed),
        .seed_square(seed_square)
    );

    // Halve exactly, flushing a subnormal result as the multiply by 0.5 would
    always_comb begin
        if (raw_a[30:23] == 8'hff) begin
            half = raw_a;
        end else if (raw_a[30:23] <= 8'd1) begin
            half = {raw_a[31], 31'd0};
        end else begin
            half = {raw_a[31], raw_a[30:23] - 8'd1, raw_a[22:0]};
        end
    end

    always_comb begin
        case (read_mode)
            2'd1:    value_a = seed;
            2'd2:    value_a = half;
            default: value_a = raw_a;
        endcase
    end

    assign operand_a = {value_a[31] ^ read_neg, value_a[30:0]};

    always_comb begin
        case (read_b)
            6'd32:   operand_b = SIXTEEN;
            6'd33:   operand_b = FOUR_THOUSAND;
            6'd34:   operand_b = seed_square;
            default: operand_b = bank[read_b[4:0]];
        endcase
    end

    always_comb begin
        case (read_c)
            6'd32:   operand_c = MINUS_ZERO;
            6'd33:   operand_c = THREE_HALVES;
            6'd34:   operand_c = ROUNDING;
            6'd35:   operand_c = ONE;
            default: operand_c = bank[read_c[4:0]];
        endcase
    end

    assign operand_dst = read_dst;

    // Pivot check, d > 4096.0 and not NaN
    logic pivot_ok;

    assign pivot_ok = !raw_a[31] && raw_a[30:0] > 31'h4580_0000 && raw_a[30:0] <= 31'h7f80_0000;

    // Bound check, kappa < 16384.0. kappa is never below 1.0, so a set sign bit
    // comes only with a NaN, which fails as infinity does.
    logic bound_ok;

    assign bound_ok = !raw_a[31] && raw_a[30:0] < 31'h4680_0000;

    always_ff @(posedge clk) begin
        if (rst) begin
            degenerate <= 1'b0;
        end else if (start) begin
            degenerate <= 1'b0;
        end else if (read_valid && ((read_pivot && !pivot_ok) || (read_bound && !bound_ok))) begin
            degenerate <= 1'b1;
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_results
        assign results[i * 32 +: 32] = bank[21 + i];
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(start && state != IDLE))
                else $error("snapshot for a context that is still solving");
            assert (!(pipe_ahead[0] && pipe_ahead[1]))
                else $error("two results for one context in one cycle");
        end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     write_from_conv |-> !$past((pipe_ahead[0] && pipe_ahead_reg[4:0] < 5'(SUMS))
                                               || (pipe_ahead[1] && pipe_ahead_reg[9:5] < 5'(SUMS))))
        else $error("pipeline write to a sum register during conversion");

endmodule
