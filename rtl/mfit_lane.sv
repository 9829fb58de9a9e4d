// Residual lane

module mfit_lane #(
    parameter int SLOTS = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic                 in_active,
    input  logic [7:0]           in_x,
    input  logic [1:0]           in_y,
    input  logic [1:0]           in_slot,
    input  logic                 in_unit,
    input  logic                 in_first,
    input  logic                 in_last,
    input  logic [63:0]          tile,
    input  logic [SLOTS*120-1:0] slot_params,
    input  logic [15:0]          wscale,
    output logic [11:0]          table_index,
    input  logic [25:0]          table_data,
    output logic                 out_valid,
    output logic                 out_use,
    output logic                 out_first,
    output logic                 out_last,
    output logic [1:0]           out_slot,
    output logic [1115:0]        out_products
);

    localparam int LAST = 15;
    localparam logic [12:0] UNITY = 13'd4096;

    typedef struct packed {
        logic               unit;
        logic [7:0]         x;
        logic [1:0]         y;
        logic [9:0]         info_xx;
        logic signed [9:0]  info_xy;
        logic [9:0]         info_yy;
        logic signed [14:0] dx;
        logic signed [14:0] dy;
    } operands_t;

    localparam int OPERAND_BITS = $bits(operands_t);

    // Track issues, used tiles and tiles with products
    logic [LAST:1]  valid;
    logic           live;
    logic           lookup;
    logic [10:2]    used;
    logic [9:2]     weigh;
    logic [LAST:11] use_products;
    logic [12:0]    weight_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            live <= 1'b0;
            lookup <= 1'b0;
            used <= '0;
            weigh <= '0;
            use_products <= '0;
        end else begin
            valid <= {valid[LAST-1:1], in_valid};
            live <= in_valid & in_active;
            lookup <= in_valid & in_active & ~in_unit;
            used <= {used[9:2], live & tile[60]};
            weigh <= {weigh[8:2], lookup & tile[60]};
            use_products <= {use_products[LAST-1:11], used[10] & (weight_next != '0)};
        end
    end

    // Register the issue tags
    logic [3:0] issue_tags;
    logic [7:0] issue_x;
    logic [1:0] issue_y;
    logic       issue_unit;

    always_ff @(posedge clk) begin
        issue_tags <= {in_slot, in_last, in_first};
        issue_x <= in_x;
        issue_y <= in_y;
        issue_unit <= in_unit;
    end

    // Carry the tags with every issue
    logic [LAST:2][3:0] tags;

    mfit_lane_register #(.WIDTH(4)) u_tags_2 (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (valid[1]),
        .d      (issue_tags),
        .q      (tags[2])
    );

    for (genvar s = 3; s <= LAST; s++) begin : g_tags
        mfit_lane_register #(.WIDTH(4)) u_tags (
            .clk    (clk),
            .scan_en(scan_en),
            .enable (valid[s-1]),
            .d      (tags[s-1]),
            .q      (tags[s])
        );
    end

    // Carry the tile operands to the product stages
    operands_t [10:2] operands;
    operands_t        tile_operands;

    assign tile_operands.unit = issue_unit;
    assign tile_operands.x = issue_x;
    assign tile_operands.y = issue_y;
    assign tile_operands.info_xx = tile[39:30];
    assign tile_operands.info_xy = tile[49:40];
    assign tile_operands.info_yy = tile[59:50];
    assign tile_operands.dx = tile[14:0];
    assign tile_operands.dy = tile[29:15];

    mfit_lane_register #(.WIDTH(OPERAND_BITS)) u_operands_2 (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (live),
        .d      (tile_operands),
        .q      (operands[2])
    );

    for (genvar s = 3; s <= 10; s++) begin : g_operands
        mfit_lane_register #(.WIDTH(OPERAND_BITS)) u_operands (
            .clk    (clk),
            .scan_en(scan_en),
            .enable (used[s-1]),
            .d      (operands[s-1]),
            .q      (operands[s])
        );
    end

    // Drop the unit flag, which the weight has used
    logic [OPERAND_BITS-2:0] weighted_operands;
    operands_t               final_operands;

    mfit_lane_register #(.WIDTH(OPERAND_BITS-1)) u_operands_11 (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (used[10]),
        .d      (operands[10][OPERAND_BITS-2:0]),
        .q      (weighted_operands)
    );

    assign final_operands = {1'b0, weighted_operands};

    // Select the reference set of the issue's slot
    logic [119:0] slot_reference;
    logic [119:0] reference;

    always_comb begin
        slot_reference = slot_params[119:0];
        for (int slot = 1; slot < SLOTS; slot++) begin
            if (issue_tags[3:2] == 2'(slot)) begin
                slot_reference = slot_params[slot*120 +: 120];
            end
        end
    end

    mfit_lane_register #(.WIDTH(120)) u_reference (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (lookup),
        .d      (slot_reference),
        .q      (reference)
    );

    // Split the reference set
    logic signed [19:0] a0;
    logic signed [19:0] a1;
    logic signed [19:0] a2;
    logic signed [19:0] a3;
    logic signed [19:0] a4;
    logic signed [19:0] a5;
    logic               row_above;
    logic               row_below;

    assign a0 = reference[19:0];
    assign a1 = reference[39:20];
    assign a2 = reference[59:40];
    assign a3 = reference[79:60];
    assign a4 = reference[99:80];
    assign a5 = reference[119:100];
    assign row_below = operands[2].y == 2'b01;
    assign row_above = operands[2].y == 2'b11;

    logic signed [28:0] slope_x_next;
    logic signed [28:0] slope_y_next;
    logic signed [29:0] base_x_next;
    logic signed [29:0] base_y_next;
    logic signed [29:0] scaled_dx;
    logic signed [29:0] scaled_dy;
    logic signed [29:0] scaled_a0;
    logic signed [29:0] scaled_a3;
    logic signed [29:0] row_a2;
    logic signed [29:0] row_a5;

    // Predict in two parts. The term a2 * y is subtracted as a complement
    // plus a carry, so that no negation adder stands in front of the sum.
    always_comb begin
        scaled_dx = 30'($signed({operands[2].dx, 12'h800}));
        scaled_dy = 30'($signed({operands[2].dy, 12'h800}));
        scaled_a0 = 30'($signed({a0, 8'h00}));
        scaled_a3 = 30'($signed({a3, 8'h00}));
        row_a2 = '0;
        row_a5 = '0;
        if (row_below) begin
            row_a2 = 30'(~a2);
            row_a5 = 30'(~a5);
        end
        if (row_above) begin
            row_a2 = 30'(a2);
            row_a5 = 30'(a5);
        end
        base_x_next = scaled_dx - scaled_a0 + row_a2 + 30'(row_below);
        base_y_next = scaled_dy - scaled_a3 + row_a5 + 30'(row_below);
        slope_x_next = a1 * $signed({1'b0, operands[2].x});
        slope_y_next = a4 * $signed({1'b0, operands[2].x});
    end

    logic [29:0] base_x;
    logic [29:0] base_y;
    logic [28:0] slope_x;
    logic [28:0] slope_y;

    mfit_lane_register #(.WIDTH(118)) u_prediction (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[2]),
        .d      ({base_x_next, base_y_next, slope_x_next, slope_y_next}),
        .q      ({base_x, base_y, slope_x, slope_y})
    );

    // Round the residual to displacement units and saturate it
    function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -19'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    logic signed [30:0] residual_x;
    logic signed [30:0] residual_y;
    logic signed [15:0] error_x_next;
    logic signed [15:0] error_y_next;

    always_comb begin
        residual_x = 31'($signed(base_x)) - 31'($signed(slope_x));
        residual_y = 31'($signed(base_y)) - 31'($signed(slope_y));
        error_x_next = saturate(residual_x[30:12]);
        error_y_next = saturate(residual_y[30:12]);
    end

    logic signed [15:0] error_x;
    logic signed [15:0] error_y;

    mfit_lane_register #(.WIDTH(32)) u_error (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[3]),
        .d      ({error_x_next, error_y_next}),
        .q      ({error_x, error_y})
    );

    // Form the quadratic terms
    logic signed [31:0] square_x_next;
    logic signed [31:0] square_cross_next;
    logic signed [31:0] square_y_next;

    assign square_x_next = error_x * error_x;
    assign square_cross_next = error_x * error_y;
    assign square_y_next = error_y * error_y;

    logic [30:0]        square_x;
    logic signed [31:0] square_cross;
    logic [30:0]        square_y;

    mfit_lane_register #(.WIDTH(94)) u_quadratic (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[4]),
        .d      ({square_x_next[30:0], square_cross_next, square_y_next[30:0]}),
        .q      ({square_x, square_cross, square_y})
    );

    // Multiply by the information matrix
    logic [40:0]        term_x_next;
    logic signed [41:0] term_cross_next;
    logic [40:0]        term_y_next;

    assign term_x_next = operands[5].info_xx * square_x;
    assign term_cross_next = operands[5].info_xy * square_cross;
    assign term_y_next = operands[5].info_yy * square_y;

    logic [40:0] term_x;
    logic [40:0] term_cross;
    logic [40:0] term_y;

    mfit_lane_register #(.WIDTH(123)) u_terms (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[5]),
        .d      ({term_x_next, term_cross_next[40:0], term_y_next}),
        .q      ({term_x, term_cross, term_y})
    );

    // Sum the distance and clip it at 2^30. From there on every nonzero
    // scale lands beyond the table, and the product stays 47 bits wide.
    logic signed [42:0] distance;
    logic [30:0]        clipped_next;

    always_comb begin
        distance = $signed({2'b00, term_x}) + ($signed(43'($signed(term_cross))) <<< 1) + $signed({2'b00, term_y});
        clipped_next = (distance[42:30] != '0) ? 31'h4000_0000 : {1'b0, distance[29:0]};
    end

    logic [30:0] clipped;

    mfit_lane_register #(.WIDTH(31)) u_distance (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[6]),
        .d      (clipped_next),
        .q      (clipped)
    );

    // Scale by wscale in two halves
    logic [31:0] scaled_low_next;
    logic [30:0] scaled_high_next;

    assign scaled_low_next = clipped[15:0] * wscale;
    assign scaled_high_next = clipped[30:16] * wscale;

    logic [15:0] scaled_low;
    logic [30:0] scaled_high;

    mfit_lane_register #(.WIDTH(47)) u_scaled (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[7]),
        .d      ({scaled_low_next[31:16], scaled_high_next}),
        .q      ({scaled_low, scaled_high})
    );

    // Find the table index and fraction
    logic [30:0] table_position;
    logic        beyond_table;
    logic [5:0]  index_low_next;
    logic [5:0]  index_high_next;
    logic [7:0]  fraction_next;

    always_comb begin
        table_position = scaled_high + 31'(scaled_low);
        beyond_table = table_position >= 31'd16128;
        index_low_next = beyond_table ? 6'd63 : table_position[13:8];
        index_high_next = beyond_table ? 6'd63 : table_position[13:8] + 6'd1;
        fraction_next = beyond_table ? 8'd0 : table_position[7:0];
    end

    logic [5:0] index_low;
    logic [5:0] index_high;
    logic [7:0] fraction;

    mfit_lane_register #(.WIDTH(20)) u_index (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[8]),
        .d      ({index_high_next, index_low_next, fraction_next}),
        .q      ({index_high, index_low, fraction})
    );

    assign table_index = {index_high, index_low};

    // Read both table entries
    logic [12:0] entry_low;
    logic [12:0] entry_high;
    logic [7:0]  entry_fraction;

    mfit_lane_register #(.WIDTH(34)) u_entries (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (weigh[9]),
        .d      ({table_data, fraction}),
        .q      ({entry_high, entry_low, entry_fraction})
    );

    // Interpolate the weight
    logic signed [13:0] entry_step;
    logic signed [21:0] step_product;
    logic signed [13:0] step_rounded;

    always_comb begin
        entry_step = $signed({1'b0, entry_high}) - $signed({1'b0, entry_low});
        step_product = entry_step * $signed({1'b0, entry_fraction});
        step_rounded = 14'((step_product + 22'sd128) >>> 8);
        weight_next = operands[10].unit ? UNITY : 13'($signed({1'b0, entry_low}) + step_rounded);
    end

    logic [12:0] weight;

    mfit_lane_register #(.WIDTH(13)) u_weight (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (used[10]),
        .d      (weight_next),
        .q      (weight)
    );

    // Hold the product inputs still for tiles that add nothing
    logic [12:0]        product_weight;
    logic [7:0]         product_x;
    logic [1:0]         product_y;
    logic [9:0]         product_info_xx;
    logic signed [9:0]  product_info_xy;
    logic [9:0]         product_info_yy;
    logic signed [14:0] product_dx;
    logic signed [14:0] product_dy;

    mfit_lane_register #(.WIDTH(83)) u_product_inputs (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (use_products[11]),
        .d      ({weight, final_operands.x, final_operands.y, final_operands.info_xx, final_operands.info_xy,
                  final_operands.info_yy, final_operands.dx, final_operands.dy}),
        .q      ({product_weight, product_x, product_y, product_info_xx, product_info_xy,
                  product_info_yy, product_dx, product_dy})
    );

    // Weight the information and form the gradients
    logic signed [13:0] signed_weight;
    logic signed [22:0] weighted_xx_next;
    logic signed [22:0] weighted_xy_next;
    logic signed [22:0] weighted_yy_next;
    logic signed [25:0] gradient_x_next;
    logic signed [25:0] gradient_y_next;

    always_comb begin
        signed_weight = $signed({1'b0, product_weight});
        weighted_xx_next = signed_weight * $signed({1'b0, product_info_xx});
        weighted_xy_next = signed_weight * product_info_xy;
        weighted_yy_next = signed_weight * $signed({1'b0, product_info_yy});
        gradient_x_next = $signed({1'b0, product_info_xx}) * product_dx + product_info_xy * product_dy;
        gradient_y_next = product_info_xy * product_dx + $signed({1'b0, product_info_yy}) * product_dy;
    end

    logic [22:0] weighted_xx;
    logic [22:0] weighted_xy;
    logic [22:0] weighted_yy;
    logic [25:0] gradient_x;
    logic [25:0] gradient_y;
    logic [12:0] gradient_weight;
    logic [7:0]  weighted_x;
    logic [1:0]  weighted_y;

    mfit_lane_register #(.WIDTH(144)) u_weighted (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (use_products[12]),
        .d      ({weighted_xx_next, weighted_xy_next, weighted_yy_next, gradient_x_next, gradient_y_next,
                  product_weight, product_x, product_y}),
        .q      ({weighted_xx, weighted_xy, weighted_yy, gradient_x, gradient_y,
                  gradient_weight, weighted_x, weighted_y})
    );

    // Multiply by x and weight the gradients
    logic signed [8:0]  weighted_column;
    logic signed [30:0] column_xx_next;
    logic signed [30:0] column_xy_next;
    logic signed [30:0] column_yy_next;
    logic signed [37:0] right_x_next;
    logic signed [37:0] right_y_next;

    always_comb begin
        weighted_column = $signed({1'b0, weighted_x});
        column_xx_next = $signed(weighted_xx) * weighted_column;
        column_xy_next = $signed(weighted_xy) * weighted_column;
        column_yy_next = $signed(weighted_yy) * weighted_column;
        right_x_next = $signed({1'b0, gradient_weight}) * $signed(gradient_x);
        right_y_next = $signed({1'b0, gradient_weight}) * $signed(gradient_y);
    end

    logic [22:0] plain_xx;
    logic [22:0] plain_xy;
    logic [22:0] plain_yy;
    logic [30:0] column_xx;
    logic [30:0] column_xy;
    logic [30:0] column_yy;
    logic [37:0] right_x;
    logic [37:0] right_y;
    logic [7:0]  final_x;
    logic [1:0]  final_y;

    mfit_lane_register #(.WIDTH(248)) u_moments (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (use_products[13]),
        .d      ({weighted_xx, weighted_xy, weighted_yy, column_xx_next, column_xy_next, column_yy_next,
                  right_x_next, right_y_next, weighted_x, weighted_y}),
        .q      ({plain_xx, plain_xy, plain_yy, column_xx, column_xy, column_yy,
                  right_x, right_y, final_x, final_y})
    );

    // Finish the products, where the y terms are selects and negations
    logic               final_below;
    logic               final_above;
    logic signed [8:0]  final_column;

    assign final_below = final_y == 2'b01;
    assign final_above = final_y == 2'b11;
    assign final_column = $signed({1'b0, final_x});

    function automatic logic signed [23:0] along_y_23(input logic signed [22:0] value, input logic below,
                                                      input logic above);
        if (below) begin
            return 24'(value);
        end
        if (above) begin
            return -24'(value);
        end
        return '0;
    endfunction

    function automatic logic signed [31:0] along_y_31(input logic signed [30:0] value, input logic below,
                                                      input logic above);
        if (below) begin
            return 32'(value);
        end
        if (above) begin
            return -32'(value);
        end
        return '0;
    endfunction

    function automatic logic signed [38:0] along_y_38(input logic signed [37:0] value, input logic below,
                                                      input logic above);
        if (below) begin
            return 39'(value);
        end
        if (above) begin
            return -39'(value);
        end
        return '0;
    endfunction

    logic signed [23:0] row_xx_next;
    logic signed [23:0] row_xy_next;
    logic signed [23:0] row_yy_next;
    logic signed [22:0] square_row_xx_next;
    logic signed [22:0] square_row_xy_next;
    logic signed [22:0] square_row_yy_next;
    logic signed [31:0] mixed_xx_next;
    logic signed [31:0] mixed_xy_next;
    logic signed [31:0] mixed_yy_next;
    logic signed [38:0] square_column_xx_next;
    logic signed [38:0] square_column_xy_next;
    logic signed [38:0] square_column_yy_next;
    logic signed [45:0] right_column_x_next;
    logic signed [45:0] right_column_y_next;
    logic signed [38:0] right_row_x_next;
    logic signed [38:0] right_row_y_next;

    always_comb begin
        row_xx_next = along_y_23($signed(plain_xx), final_below, final_above);
        row_xy_next = along_y_23($signed(plain_xy), final_below, final_above);
        row_yy_next = along_y_23($signed(plain_yy), final_below, final_above);
        square_row_xx_next = (final_below | final_above) ? $signed(plain_xx) : '0;
        square_row_xy_next = (final_below | final_above) ? $signed(plain_xy) : '0;
        square_row_yy_next = (final_below | final_above) ? $signed(plain_yy) : '0;
        mixed_xx_next = along_y_31($signed(column_xx), final_below, final_above);
        mixed_xy_next = along_y_31($signed(column_xy), final_below, final_above);
        mixed_yy_next = along_y_31($signed(column_yy), final_below, final_above);
        square_column_xx_next = $signed(column_xx) * final_column;
        square_column_xy_next = $signed(column_xy) * final_column;
        square_column_yy_next = $signed(column_yy) * final_column;
        right_column_x_next = $signed(right_x) * final_column;
        right_column_y_next = $signed(right_y) * final_column;
        right_row_x_next = along_y_38($signed(right_x), final_below, final_above);
        right_row_y_next = along_y_38($signed(right_y), final_below, final_above);
    end

    logic signed [22:0] plain_xx_out;
    logic signed [22:0] plain_xy_out;
    logic signed [22:0] plain_yy_out;
    logic signed [30:0] column_xx_out;
    logic signed [30:0] column_xy_out;
    logic signed [30:0] column_yy_out;
    logic signed [23:0] row_xx_out;
    logic signed [23:0] row_xy_out;
    logic signed [23:0] row_yy_out;
    logic signed [22:0] square_row_xx_out;
    logic signed [22:0] square_row_xy_out;
    logic signed [22:0] square_row_yy_out;
    logic signed [31:0] mixed_xx_out;
    logic signed [31:0] mixed_xy_out;
    logic signed [31:0] mixed_yy_out;
    logic signed [38:0] square_column_xx_out;
    logic signed [38:0] square_column_xy_out;
    logic signed [38:0] square_column_yy_out;
    logic signed [37:0] right_x_out;
    logic signed [37:0] right_y_out;
    logic signed [45:0] right_column_x_out;
    logic signed [45:0] right_column_y_out;
    logic signed [38:0] right_row_x_out;
    logic signed [38:0] right_row_y_out;

    mfit_lane_register #(.WIDTH(762)) u_products (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (use_products[14]),
        .d      ({plain_xx, plain_xy, plain_yy, column_xx, column_xy, column_yy,
                  row_xx_next, row_xy_next, row_yy_next,
                  square_row_xx_next, square_row_xy_next, square_row_yy_next,
                  mixed_xx_next, mixed_xy_next, mixed_yy_next,
                  square_column_xx_next, square_column_xy_next, square_column_yy_next,
                  right_x, right_y, right_column_x_next, right_column_y_next,
                  right_row_x_next, right_row_y_next}),
        .q      ({plain_xx_out, plain_xy_out, plain_yy_out, column_xx_out, column_xy_out, column_yy_out,
                  row_xx_out, row_xy_out, row_yy_out,
                  square_row_xx_out, square_row_xy_out, square_row_yy_out,
                  mixed_xx_out, mixed_xy_out, mixed_yy_out,
                  square_column_xx_out, square_column_xy_out, square_column_yy_out,
                  right_x_out, right_y_out, right_column_x_out, right_column_y_out,
                  right_row_x_out, right_row_y_out})
    );

    // Sign extend the products into the specification's order
    logic [20:0][39:0] matrix;
    logic [5:0][45:0]  right;

    assign matrix[0] = 40'(plain_xx_out);
    assign matrix[1] = 40'(column_xx_out);
    assign matrix[2] = 40'(row_xx_out);
    assign matrix[3] = 40'(plain_xy_out);
    assign matrix[4] = 40'(column_xy_out);
    assign matrix[5] = 40'(row_xy_out);
    assign matrix[6] = 40'(square_column_xx_out);
    assign matrix[7] = 40'(mixed_xx_out);
    assign matrix[8] = 40'(column_xy_out);
    assign matrix[9] = 40'(square_column_xy_out);
    assign matrix[10] = 40'(mixed_xy_out);
    assign matrix[11] = 40'(square_row_xx_out);
    assign matrix[12] = 40'(row_xy_out);
    assign matrix[13] = 40'(mixed_xy_out);
    assign matrix[14] = 40'(square_row_xy_out);
    assign matrix[15] = 40'(plain_yy_out);
    assign matrix[16] = 40'(column_yy_out);
    assign matrix[17] = 40'(row_yy_out);
    assign matrix[18] = 40'(square_column_yy_out);
    assign matrix[19] = 40'(mixed_yy_out);
    assign matrix[20] = 40'(square_row_yy_out);
    assign right[0] = 46'(right_x_out);
    assign right[1] = 46'(right_column_x_out);
    assign right[2] = 46'(right_row_x_out);
    assign right[3] = 46'(right_y_out);
    assign right[4] = 46'(right_column_y_out);
    assign right[5] = 46'(right_row_y_out);

    assign out_products = {right, matrix};

    // Drive the outputs
    assign out_valid = valid[LAST];
    assign out_use = use_products[LAST];
    assign out_first = tags[LAST][0];
    assign out_last = tags[LAST][1];
    assign out_slot = tags[LAST][3:2];

endmodule
