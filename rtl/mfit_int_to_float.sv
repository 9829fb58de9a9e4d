// Signed 56-bit integer to binary32

module mfit_int_to_float #(
    parameter int TAG_BITS = 7
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                in_valid,
    input  logic [55:0]         in_value,
    input  logic [TAG_BITS-1:0] in_tag,

    output logic                ahead_valid,
    output logic [TAG_BITS-1:0] ahead_tag,

    output logic [31:0]         out_result
);

    logic s1_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    logic s1_clk;
    logic s2_clk;

    mfit_clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(s1_clk));
    mfit_clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clk));

    // Take the magnitude
    logic [55:0]         s1_mag;
    logic                s1_sign;
    logic [TAG_BITS-1:0] s1_tag;

    always_ff @(posedge s1_clk) begin
        s1_sign <= in_value[55];
        s1_mag  <= in_value[55] ? -in_value : in_value;
        s1_tag  <= in_tag;
    end

    assign ahead_valid = s1_valid;
    assign ahead_tag   = s1_tag;

    // Normalize
    logic [5:0]  lead;
    logic [55:0] normal;

    mfit_leading_zeros #(
        .WIDTH(56)
    ) u_lead (
        .value(s1_mag),
        .count(lead)
    );

    assign normal = s1_mag << lead;

    logic [23:0]         s2_man;
    logic                s2_round;
    logic                s2_sticky;
    logic                s2_zero;
    logic                s2_sign;
    logic [7:0]          s2_exp;

    always_ff @(posedge s2_clk) begin
        s2_man    <= normal[55:32];
        s2_round  <= normal[31];
        s2_sticky <= |normal[30:0];
        s2_zero   <= (lead == 6'd56);
        s2_sign   <= s1_sign;
        s2_exp    <= 8'd182 - {2'd0, lead};
    end

    // Round to nearest even
    logic        increment;
    logic [24:0] rounded;

    assign increment = s2_round & (s2_sticky | s2_man[0]);
    assign rounded   = {1'b0, s2_man} + {24'd0, increment};

    always_comb begin
        if (s2_zero) begin
            out_result = 32'd0;
        end else begin
            out_result = {s2_sign, s2_exp + {7'd0, rounded[24]}, rounded[22:0]};
        end
    end

endmodule
