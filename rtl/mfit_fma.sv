// Binary32 fused multiply-add pipeline

module mfit_fma #(
    parameter int TAG_BITS = 7
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                in_valid,
    input  logic [31:0]         in_a,
    input  logic [31:0]         in_b,
    input  logic [31:0]         in_c,
    input  logic [TAG_BITS-1:0] in_tag,

    output logic                ahead_valid,
    output logic [TAG_BITS-1:0] ahead_tag,

    output logic                out_valid,
    output logic [31:0]         out_result,
    output logic [TAG_BITS-1:0] out_tag
);

    localparam int WIDTH = 75;

    // Sum of a row triple, as sum and shifted carry, modulo 2^WIDTH
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                    input logic [WIDTH-1:0] y,
                                                    input logic [WIDTH-1:0] z);
        logic [WIDTH-1:0] carry;
        carry = (x & y) | (x & z) | (y & z);
        return {x ^ y ^ z, carry[WIDTH-2:0], 1'b0};
    endfunction

    function automatic logic [23:0] reverse_24(input logic [23:0] value);
        for (int i = 0; i < 24; i++) reverse_24[i] = value[23 - i];
    endfunction

    function automatic logic [75:0] reverse_76(input logic [75:0] value);
        for (int i = 0; i < 76; i++) reverse_76[i] = value[75 - i];
    endfunction

    function automatic int rows_after(input int rows);
        return (rows / 3) * 2 + rows % 3;
    endfunction

    function automatic int rows_at(input int level);
        int rows;
        rows = BOOTH_ROWS;
        for (int l = 0; l < level; l++) begin
            rows = rows_after(rows);
        end
        return rows;
    endfunction

    localparam int BOOTH_ROWS = 13;
    localparam int TREE_LEVELS = 5;

    // Each negative Booth row is written as its complement over 26 bits
    // with bit 26 set, which adds 2^26 at its place. The sum of those,
    // taken modulo the window, is folded into the top of row 0.
    function automatic logic [WIDTH-1:0] booth_offset();
        logic [WIDTH-1:0] offset;
        offset = '0;
        for (int i = 0; i < BOOTH_ROWS - 1; i++) begin
            offset = offset - (WIDTH'(1) << (26 + 2 * i));
        end
        return offset;
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = booth_offset();

    // Valid bits
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;
    logic s4_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    // Stage clocks, each enabled by the valid bit of the stage before
    logic s1_clk;
    logic s2_clk;
    logic s3_clk;
    logic s4_clk;

    mfit_clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(s1_clk));
    mfit_clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clk));
    mfit_clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clk));
    mfit_clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(s4_clk));

    // Operand registers
    logic [31:0]         s1_a;
    logic [31:0]         s1_b;
    logic [31:0]         s1_c;
    logic [TAG_BITS-1:0] s1_tag;

    always_ff @(posedge s1_clk) begin
        s1_a   <= in_a;
        s1_b   <= in_b;
        s1_c   <= in_c;
        s1_tag <= in_tag;
    end

    // Stage A: unpack, flush subnormal inputs to zero
    logic       a_sign, b_sign, c_sign;
    logic [7:0] a_exp, b_exp, c_exp;
    logic       a_zero, b_zero, c_zero;
    logic       a_inf, b_inf, c_inf;
    logic       a_nan, b_nan, c_nan;
    logic [23:0] a_man, b_man, c_man;

    assign {a_sign, a_exp} = {s1_a[31], s1_a[30:23]};
    assign {b_sign, b_exp} = {s1_b[31], s1_b[30:23]};
    assign {c_sign, c_exp} = {s1_c[31], s1_c[30:23]};

    assign a_zero = (a_exp == 8'd0);
    assign b_zero = (b_exp == 8'd0);
    assign c_zero = (c_exp == 8'd0);
    assign a_inf  = (a_exp == 8'hff) && (s1_a[22:0] == 23'd0);
    assign b_inf  = (b_exp == 8'hff) && (s1_b[22:0] == 23'd0);
    assign c_inf  = (c_exp == 8'hff) && (s1_c[22:0] == 23'd0);
    assign a_nan  = (a_exp == 8'hff) && (s1_a[22:0] != 23'd0);
    assign b_nan  = (b_exp == 8'hff) && (s1_b[22:0] != 23'd0);
    assign c_nan  = (c_exp == 8'hff) && (s1_c[22:0] != 23'd0);

    assign a_man = a_zero ? 24'd0 : {1'b1, s1_a[22:0]};
    assign b_man = b_zero ? 24'd0 : {1'b1, s1_b[22:0]};
    assign c_man = c_zero ? 24'd0 : {1'b1, s1_c[22:0]};

    logic prod_sign;
    logic prod_zero;
    logic eff_sub;

    assign prod_sign = a_sign ^ b_sign;
    assign prod_zero = a_zero | b_zero;
    assign eff_sub   = prod_sign ^ c_sign;

    // Special results
    logic special_nan;
    logic special_inf;
    logic inf_sign;
    logic both_zero;
    logic zero_sign;

    assign special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf)
                         | ((a_inf | b_inf) & c_inf & eff_sub);
    assign special_inf = a_inf | b_inf | c_inf;
    assign inf_sign    = (a_inf | b_inf) ? prod_sign : c_sign;
    assign both_zero   = prod_zero & c_zero;
    assign zero_sign   = prod_sign & c_sign;

    // Radix-4 Booth rows of a_man times b_man, each negative row carrying
    // its +1 into the free low bits of the next row
    logic [WIDTH-1:0] tree [TREE_LEVELS + 1][BOOTH_ROWS];
    logic [BOOTH_ROWS-1:0] row_neg;
    logic [25:0] row_bits [BOOTH_ROWS];
    logic [25:0] b_wide;

    assign b_wide = {2'b00, b_man};

    always_comb begin
        for (int i = 0; i < BOOTH_ROWS; i++) begin
            logic low;
            logic one;
            logic two;
            logic [25:0] magnitude;
            low = (i == 0) ? 1'b0 : b_wide[2 * i - 1];
            one = b_wide[2 * i] ^ low;
            two = (b_wide[2 * i + 1] & !b_wide[2 * i] & !low) | (!b_wide[2 * i + 1] & b_wide[2 * i] & low);
            row_neg[i] = b_wide[2 * i + 1] & !(b_wide[2 * i] & low);
            magnitude = one ? {2'b00, a_man} : (two ? {1'b0, a_man, 1'b0} : 26'd0);
            row_bits[i] = row_neg[i] ? ~magnitude : magnitude;
        end
    end

    always_comb begin
        for (int l = 0; l <= TREE_LEVELS; l++) begin
            for (int r = 0; r < BOOTH_ROWS; r++) begin
                tree[l][r] = '0;
            end
        end
        tree[0][0] = {OFFSET[WIDTH-1:26] + (WIDTH - 26)'(!row_neg[0]), row_bits[0]};
        for (int i = 1; i < BOOTH_ROWS - 1; i++) begin
            tree[0][i] = (WIDTH'({!row_neg[i], row_bits[i]}) << (2 * i))
                         | (WIDTH'(row_neg[i - 1]) << (2 * i - 2));
        end
        tree[0][BOOTH_ROWS - 1] = (WIDTH'(row_bits[BOOTH_ROWS - 1][23:0]) << 24)
                                  | (WIDTH'(row_neg[BOOTH_ROWS - 2]) << 22);
        for (int l = 0; l < TREE_LEVELS; l++) begin
            for (int g = 0; g < 5; g++) begin
                if (g < rows_at(l) / 3) begin
                    {tree[l + 1][2 * g], tree[l + 1][2 * g + 1]} =
                        compress(tree[l][3 * g], tree[l][3 * g + 1], tree[l][3 * g + 2]);
                end
            end
            for (int r = 0; r < 2; r++) begin
                if (r < rows_at(l) % 3) begin
                    tree[l + 1][2 * (rows_at(l) / 3) + r] = tree[l][3 * (rows_at(l) / 3) + r];
                end
            end
        end
    end

    // Align the addend. Its LSB starts at window bit 51, the product's LSB
    // sits at bit 1, and bit 0 collects what is shifted out. The shifter
    // takes the raw amount, and the out-of-range cases are patched after it.
    logic signed [10:0] shift_raw;
    logic               c_big;
    logic               c_far;
    logic [98:0]        c_wide;
    logic [4:0]         c_trailing;
    logic               c_sticky;
    logic [74:0]        c_align;
    logic signed [10:0] base_exp;

    assign shift_raw = $signed({3'd0, a_exp}) + $signed({3'd0, b_exp})
                       - $signed({3'd0, c_exp}) - 11'sd100;
    assign c_big = prod_zero || shift_raw < 0;
    assign c_far = shift_raw > 75;

    assign c_wide = {c_man, 75'd0} >> shift_raw[6:0];

    mfit_leading_zeros #(
        .WIDTH(24)
    ) u_trailing (
        .value(reverse_24(c_man)),
        .count(c_trailing)
    );

    // Some bit of c falls below window bit 1
    assign c_sticky = shift_raw > $signed({6'd0, c_trailing}) + 11'sd50;

    always_comb begin
        if (c_zero) begin
            c_align = '0;
        end else if (c_big) begin
            c_align = {c_man, 51'd0};
        end else if (c_far) begin
            c_align = 75'd1;
        end else begin
            c_align = {c_wide[98:25], c_sticky};
        end
    end

    // Biased exponent of window bit 75
    assign base_exp = (c_big && !c_zero) ? $signed({3'd0, c_exp}) + 11'sd1
                                         : $signed({3'd0, a_exp}) + $signed({3'd0, b_exp}) - 11'sd99;

    // Stage registers A to B
    logic [WIDTH-1:0]    s2_sum;
    logic [WIDTH-1:0]    s2_carry;
    logic [74:0]         s2_c_align;
    logic                s2_eff_sub;
    logic                s2_sign;
    logic signed [10:0]  s2_exp;
    logic                s2_nan;
    logic                s2_inf;
    logic                s2_inf_sign;
    logic                s2_both_zero;
    logic                s2_zero_sign;
    logic [TAG_BITS-1:0] s2_tag;

    always_ff @(posedge s2_clk) begin
        s2_sum       <= tree[TREE_LEVELS][0];
        s2_carry     <= tree[TREE_LEVELS][1];
        s2_c_align   <= c_align;
        s2_eff_sub   <= eff_sub;
        s2_sign      <= prod_sign;
        s2_exp       <= base_exp;
        s2_nan       <= special_nan;
        s2_inf       <= special_inf;
        s2_inf_sign  <= inf_sign;
        s2_both_zero <= both_zero;
        s2_zero_sign <= zero_sign;
        s2_tag       <= s1_tag;
    end

    // Stage B: one carry-save step and a compound adder. For a subtraction
    // total1 is P - C, and when that is negative ~total0 is C - P.
    logic [75:0] p_sum;
    logic [75:0] p_carry;
    logic [75:0] c_term;
    logic [75:0] add_sum;
    logic [75:0] add_carry;
    logic [75:0] total0;
    logic [75:0] total1;
    logic        negative;
    logic [75:0] magnitude;

    assign p_sum   = {s2_sum, 1'b0};
    assign p_carry = {s2_carry, 1'b0};
    assign c_term  = s2_eff_sub ? ~{1'b0, s2_c_align} : {1'b0, s2_c_align};

    assign add_sum   = p_sum ^ p_carry ^ c_term;
    assign add_carry = {(p_sum[74:0] & p_carry[74:0]) | (p_sum[74:0] & c_term[74:0])
                        | (p_carry[74:0] & c_term[74:0]), 1'b0};
    assign total0    = add_sum + add_carry;
    assign total1    = add_sum + add_carry + 76'd1;

    assign negative  = s2_eff_sub & total1[75];

    always_comb begin
        if (!s2_eff_sub) begin
            magnitude = total0;
        end else if (total1[75]) begin
            magnitude = ~total0;
        end else begin
            magnitude = total1;
        end
    end

    // Stage registers B to C, with the exponent offsets the rounding needs
    logic [75:0]         s3_mag;
    logic                s3_sign;
    logic signed [10:0]  s3_exp;
    logic signed [10:0]  s3_exp_next;
    logic signed [10:0]  s3_exp_low;
    logic signed [10:0]  s3_exp_edge;
    logic signed [10:0]  s3_exp_over;
    logic                s3_nan;
    logic                s3_inf;
    logic                s3_inf_sign;
    logic                s3_both_zero;
    logic                s3_zero_sign;
    logic [TAG_BITS-1:0] s3_tag;

    always_ff @(posedge s3_clk) begin
        s3_mag       <= magnitude;
        s3_sign      <= s2_sign ^ negative;
        s3_exp       <= s2_exp;
        s3_exp_next  <= s2_exp + 11'sd1;
        s3_exp_low   <= s2_exp - 11'sd1;
        s3_exp_edge  <= s2_exp - 11'sd254;
        s3_exp_over  <= s2_exp - 11'sd255;
        s3_nan       <= s2_nan;
        s3_inf       <= s2_inf;
        s3_inf_sign  <= s2_inf_sign;
        s3_both_zero <= s2_both_zero;
        s3_zero_sign <= s2_zero_sign;
        s3_tag       <= s2_tag;
    end

    assign ahead_valid = s3_valid;
    assign ahead_tag   = s3_tag;

    // Stage C: normalize, and decide the rounding from the bit counts
    logic [6:0]         lead;
    logic [6:0]         trail;
    logic [75:0]        normal;
    logic signed [10:0] lead_signed;
    logic               sticky;

    mfit_leading_zeros #(
        .WIDTH(76)
    ) u_lead (
        .value(s3_mag),
        .count(lead)
    );

    mfit_leading_zeros #(
        .WIDTH(76)
    ) u_trail (
        .value(reverse_76(s3_mag)),
        .count(trail)
    );

    assign normal      = s3_mag << lead;
    assign lead_signed = $signed({4'd0, lead});
    assign sticky      = ({1'b0, trail} + {1'b0, lead}) <= 8'd50;

    // Stage registers C to D
    logic [23:0]         s4_man;
    logic                s4_increment;
    logic                s4_zero;
    logic                s4_sign;
    logic [7:0]          s4_exp;
    logic [7:0]          s4_exp_next;
    logic                s4_normal;
    logic                s4_boundary;
    logic                s4_edge;
    logic                s4_over;
    logic                s4_nan;
    logic                s4_inf;
    logic                s4_inf_sign;
    logic                s4_both_zero;
    logic                s4_zero_sign;
    logic [TAG_BITS-1:0] s4_tag;

    always_ff @(posedge s4_clk) begin
        s4_man       <= normal[75:52];
        s4_increment <= normal[51] & (sticky | normal[52]);
        s4_zero      <= (lead == 7'd76);
        s4_sign      <= s3_sign;
        s4_exp       <= 8'(s3_exp - lead_signed);
        s4_exp_next  <= 8'(s3_exp_next - lead_signed);
        s4_normal    <= s3_exp_low >= lead_signed;
        s4_boundary  <= s3_exp == lead_signed;
        s4_edge      <= s3_exp_edge == lead_signed;
        s4_over      <= s3_exp_over >= lead_signed;
        s4_nan       <= s3_nan;
        s4_inf       <= s3_inf;
        s4_inf_sign  <= s3_inf_sign;
        s4_both_zero <= s3_both_zero;
        s4_zero_sign <= s3_zero_sign;
        s4_tag       <= s3_tag;
    end

    // Stage D: round to nearest even. A result below 2^-126 is flushed
    // unless it rounds up to 2^-126 at the subnormal quantum, which is the
    // case exactly when its 24 leading bits are all ones.
    logic [24:0] rounded;

    assign rounded = {1'b0, s4_man} + {24'd0, s4_increment};

    always_comb begin
        if (s4_nan) begin
            out_result = 32'h7fc0_0000;
        end else if (s4_inf) begin
            out_result = {s4_inf_sign, 8'hff, 23'd0};
        end else if (s4_both_zero) begin
            out_result = {s4_zero_sign, 31'd0};
        end else if (s4_zero) begin
            out_result = 32'd0;
        end else if (s4_normal) begin
            if (s4_over || (s4_edge && rounded[24])) begin
                out_result = {s4_sign, 8'hff, 23'd0};
            end else begin
                out_result = {s4_sign, rounded[24] ? s4_exp_next : s4_exp, rounded[22:0]};
            end
        end else if (s4_boundary && &s4_man) begin
            out_result = {s4_sign, 8'd1, 23'd0};
        end else begin
            out_result = {s4_sign, 31'd0};
        end
    end

    assign out_valid = s4_valid;
    assign out_tag   = s4_tag;

endmodule
