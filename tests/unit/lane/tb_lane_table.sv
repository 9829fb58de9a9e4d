// Lane weights at the table's ends

`timescale 1ps/1ps

module tb_lane_table;

    localparam int SLOTS = 2;
    localparam int PRODUCT_BITS = 21 * 40 + 6 * 46;
    localparam int DEPTH = 15;
    localparam int TIMEOUT_CYCLES = 200_000;

    // Value of the second read when both reads ask for entry 63
    localparam int SECOND_READ = 3500;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #450 clk = ~clk;

    logic                     in_valid = 1'b0;
    logic                     in_active = 1'b0;
    logic [7:0]               in_x = '0;
    logic [1:0]               in_y = '0;
    logic [1:0]               in_slot = '0;
    logic                     in_unit = 1'b0;
    logic                     in_first = 1'b0;
    logic                     in_last = 1'b0;
    logic [63:0]              tile = '0;
    logic [SLOTS*120-1:0]     slot_params = '0;
    logic [15:0]              wscale = '0;
    logic [11:0]              table_index;
    logic [25:0]              table_data;
    logic                     out_valid;
    logic                     out_use;
    logic                     out_first;
    logic                     out_last;
    logic [1:0]               out_slot;
    logic [PRODUCT_BITS-1:0]  out_products;

    mfit_lane #(
        .SLOTS(SLOTS)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_active   (in_active),
        .in_x        (in_x),
        .in_y        (in_y),
        .in_slot     (in_slot),
        .in_unit     (in_unit),
        .in_first    (in_first),
        .in_last     (in_last),
        .tile        (tile),
        .slot_params (slot_params),
        .wscale      (wscale),
        .table_index (table_index),
        .table_data  (table_data),
        .out_valid   (out_valid),
        .out_use     (out_use),
        .out_first   (out_first),
        .out_last    (out_last),
        .out_slot    (out_slot),
        .out_products(out_products)
    );

    // Answer both table reads from one working table. The two indices are
    // equal only beyond the table, where the weight is T[63] and the second
    // read must not count, so that read returns another value there.
    int weights[64];

    always_comb begin
        logic [5:0] low;
        logic [5:0] high;
        low = table_index[5:0];
        high = table_index[11:6];
        table_data[12:0] = 13'(weights[low]);
        table_data[25:13] = (high == low) ? 13'(SECOND_READ) : 13'(weights[high]);
    end

    // Draw random numbers by xorshift64*
    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function automatic int pick(int low, int high);
        return low + int'((next_random() >> 16) % longint'(high - low + 1));
    endfunction

    // Compute the weight and products by the specification's rules
    function automatic longint field(logic [119:0] params, int index);
        return longint'($signed(params[index*20 +: 20]));
    endfunction

    function automatic longint sat16(longint value);
        return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
    endfunction

    function automatic longint scaled_distance(logic [63:0] word, int x, int y, logic [119:0] params, int scale);
        longint dx = longint'($signed(word[14:0]));
        longint dy = longint'($signed(word[29:15]));
        longint info_xx = longint'(word[39:30]);
        longint info_xy = longint'($signed(word[49:40]));
        longint info_yy = longint'(word[59:50]);
        longint px = field(params, 0) * 256 + field(params, 1) * x + field(params, 2) * y;
        longint py = field(params, 3) * 256 + field(params, 4) * x + field(params, 5) * y;
        longint ex = sat16((dx * 4096 - px + 2048) >>> 12);
        longint ey = sat16((dy * 4096 - py + 2048) >>> 12);
        longint d2 = info_xx * ex * ex + 2 * info_xy * ex * ey + info_yy * ey * ey;
        return (d2 * longint'(scale)) >>> 16;
    endfunction

    function automatic longint table_weight(longint v);
        longint i;
        longint f;
        if (v >= 16128) begin
            return longint'(weights[63]);
        end
        i = v >>> 8;
        f = v & 255;
        return longint'(weights[i]) + (((longint'(weights[i + 1]) - longint'(weights[i])) * f + 128) >>> 8);
    endfunction

    typedef logic [26:0][63:0] products_t;

    function automatic products_t tile_products(logic [63:0] word, int x, int y, longint w);
        longint    dx = longint'($signed(word[14:0]));
        longint    dy = longint'($signed(word[29:15]));
        longint    info [2][2];
        longint    phi [3];
        products_t products;
        int        k = 0;
        info[0][0] = longint'(word[39:30]);
        info[0][1] = longint'($signed(word[49:40]));
        info[1][0] = info[0][1];
        info[1][1] = longint'(word[59:50]);
        phi = '{1, x, y};
        for (int m = 0; m < 6; m++) begin
            for (int n = m; n < 6; n++) begin
                products[k] = w * info[m / 3][n / 3] * phi[m % 3] * phi[n % 3];
                k++;
            end
        end
        for (int m = 0; m < 6; m++) begin
            products[21 + m] = w * phi[m % 3] * (info[m / 3][0] * dx + info[m / 3][1] * dy);
        end
        return products;
    endfunction

    // Queue the expected outputs in issue order
    typedef struct {
        bit        use_products;
        bit        first;
        bit        last;
        int        slot;
        longint    v;
        longint    w;
        products_t products;
    } expect_t;

    expect_t expected[$];

    int errors = 0;
    int checked = 0;
    int beyond = 0;
    int at_edge = 0;
    int last_inside = 0;
    int interpolated = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    // Check every tile at the outputs
    always @(negedge clk) begin
        if (!rst && out_valid) begin
            expect_t want;
            if (expected.size() == 0) begin
                fail("a tile comes out that was never issued");
            end else begin
                want = expected.pop_front();
                checked++;
                if (out_use !== want.use_products || out_first !== want.first || out_last !== want.last
                        || int'(out_slot) != want.slot) begin
                    fail($sformatf("tags use %b first %b last %b slot %0d, expected %b %b %b %0d", out_use,
                                   out_first, out_last, out_slot, want.use_products, want.first, want.last,
                                   want.slot));
                end else if (want.use_products) begin
                    for (int k = 0; k < 27; k++) begin
                        longint got;
                        if (k < 21) begin
                            got = longint'($signed(out_products[k*40 +: 40]));
                        end else begin
                            got = longint'($signed(out_products[840 + (k-21)*46 +: 46]));
                        end
                        if (got != longint'(want.products[k])) begin
                            fail($sformatf("v %0d weight %0d: product %0d is %0d, expected %0d", want.v,
                                           want.w, k, got, longint'(want.products[k])));
                            break;
                        end
                    end
                end
            end
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (cycle > TIMEOUT_CYCLES) begin
            $fatal(1, "tb_lane_table: timeout after %0d cycles", cycle);
        end
    end

    // Drive on the falling edge. The tile word follows its issue by a cycle,
    // as the ring returns it.
    logic [63:0] ring_word = '0;

    task automatic step(bit valid, int x, int y, int slot, bit unit, bit first, bit last, logic [63:0] word);
        @(negedge clk);
        tile = ring_word;
        in_valid = valid;
        in_active = valid;
        in_x = 8'(x);
        in_y = 2'(y);
        in_slot = 2'(slot);
        in_unit = unit;
        in_first = first;
        in_last = last;
        ring_word = valid ? word : {next_random()};
    endtask

    task automatic idle(int count);
        repeat (count) begin
            step(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b0, '0);
        end
    endtask

    // Issue one usable tile and queue what the lane must give for it
    task automatic issue(logic [63:0] word, int x, int y, int slot, bit unit, bit first, bit last);
        expect_t want;
        want.first = first;
        want.last = last;
        want.slot = slot;
        want.v = scaled_distance(word, x, y, slot_params[slot*120 +: 120], int'(wscale));
        want.w = unit ? 4096 : table_weight(want.v);
        want.use_products = want.w != 0;
        want.products = tile_products(word, x, y, want.w);
        if (!unit) begin
            if (want.v >= 16128) beyond++;
            if (want.v == 16128) at_edge++;
            if (want.v == 16127) last_inside++;
            if (want.v < 16128 && (want.v & 255) != 0) interpolated++;
        end
        expected.push_back(want);
        step(1'b1, x, y, slot, unit, first, last, word);
    endtask

    function automatic logic [63:0] make_word(int dx, int dy, int info_xx, int info_xy, int info_yy);
        logic [63:0] word = '0;
        word[14:0] = 15'(dx);
        word[29:15] = 15'(dy);
        word[39:30] = 10'(info_xx);
        word[49:40] = 10'(info_xy);
        word[59:50] = 10'(info_yy);
        word[60] = 1'b1;
        return word;
    endfunction

    // Find a tile with unit information whose scaled distance against a
    // zero reference is exactly v, at a weight scale of 256
    function automatic logic [63:0] aim(longint v);
        longint low = v * 256;
        longint high = v * 256 + 255;
        for (longint dx = 0; dx <= 16383; dx++) begin
            longint rest = low - dx * dx;
            longint dy;
            if (rest < 0) break;
            dy = longint'($sqrt(real'(rest)));
            while (dy * dy < rest) dy++;
            if (dy <= 16383 && dx * dx + dy * dy <= high) begin
                return make_word(int'(dx), int'(dy), 1, 0, 1);
            end
        end
        $fatal(1, "tb_lane_table: no tile reaches v = %0d", v);
    endfunction

    function automatic logic [63:0] random_word();
        int info_xx = pick(0, 1023);
        int info_yy = pick(0, 1023);
        int bound = int'($sqrt(real'(info_xx) * real'(info_yy)));
        int info_xy;
        bound = (bound > 511) ? 511 : bound;
        info_xy = pick(-bound, bound);
        if (info_xy * info_xy > info_xx * info_yy) begin
            info_xy = 0;
        end
        return make_word(pick(-16384, 16383) >>> pick(0, 14), pick(-16384, 16383) >>> pick(0, 14), info_xx,
                         info_xy, info_yy);
    endfunction

    function automatic logic [119:0] random_set();
        logic [119:0] set;
        for (int n = 0; n < 6; n++) begin
            set[n*20 +: 20] = 20'(pick(-524288, 524287) >>> pick(0, 19));
        end
        return set;
    endfunction

    // Wait until every issued tile has come out
    task automatic drain();
        idle(DEPTH + 2);
        if (expected.size() != 0) begin
            fail($sformatf("%0d tiles still in the lane", expected.size()));
            expected.delete();
        end
    endtask

    longint directed[] = '{0, 1, 255, 256, 257, 4095, 8191, 8192, 12000, 16000, 16126, 16127, 16128, 16129,
                           16383, 16384, 20000, 100000, 1000000, 2000000};

    // Tiles and scales whose upper product, the distance above bit 16 times
    // the scale, is 2^26 plus less than 16128. Every one is far beyond the
    // table, but without bit 26 the position would fall inside it. The
    // second tile clips at 2^30.
    typedef struct {
        int dx;
        int dy;
        int info;
        int scale;
    } wide_case_t;

    wide_case_t wide_cases[] = '{'{-16384, 0, 1, 16384}, '{-16384, -16384, 1023, 4096}, '{-16384, 200, 1, 16385},
                                 '{8196, 0, 1, 65473}};

    initial begin
        // Fill the table, falling from 4000 and rising again over the last entries
        for (int i = 0; i < 64; i++) begin
            weights[i] = 4000 - 55 * i;
        end
        weights[60] = 300;
        weights[61] = 0;
        weights[62] = 1200;
        weights[63] = 700;

        repeat (4) @(posedge clk);
        idle(1);
        rst = 1'b0;
        idle(2);

        // Aim at the table's edges against a zero reference set
        $display("tb_lane_table: %0d tiles aimed at chosen distances", directed.size());
        slot_params = {random_set(), 120'd0};
        wscale = 16'd256;
        foreach (directed[n]) begin
            issue(aim(directed[n]), pick(0, 255), pick(-1, 1), 0, 1'b0, n == 0, n == directed.size() - 1);
        end
        issue(aim(20000), 17, 1, 0, 1'b1, 1'b1, 1'b1);
        drain();
        $display("tb_lane_table: %0d tiles checked, %0d errors", checked, errors);

        // Set bit 26 of the upper product alone
        $display("tb_lane_table: %0d tiles with bit 26 of the upper product set", wide_cases.size());
        foreach (wide_cases[n]) begin
            wscale = 16'(wide_cases[n].scale);
            issue(make_word(wide_cases[n].dx, wide_cases[n].dy, wide_cases[n].info, 0, wide_cases[n].info),
                  pick(0, 255), pick(-1, 1), 0, 1'b0, 1'b1, 1'b1);
            drain();
        end
        $display("tb_lane_table: %0d tiles checked, %0d errors", checked, errors);

        // Issue random tiles, sets and slots at scales from 1 to 65535
        for (int batch = 0; batch < 6; batch++) begin
            wscale = 16'(batch == 0 ? 1 : (batch == 5 ? 65535 : pick(2, 65534)));
            slot_params = {random_set(), random_set()};
            for (int t = 0; t < 200; t++) begin
                if (pick(0, 3) == 0) begin
                    step(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b0, '0);
                end
                issue(random_word(), pick(0, 255), pick(-1, 1), pick(0, 1), pick(0, 19) == 0, t == 0, t == 199);
            end
            drain();
            $display("tb_lane_table: scale %0d done, %0d tiles checked, %0d errors", wscale, checked, errors);
        end

        $display("tb_lane_table: %0d beyond the table, %0d at v = 16128, %0d at v = 16127, %0d interpolated",
                 beyond, at_edge, last_inside, interpolated);
        if (beyond == 0 || at_edge == 0 || last_inside == 0 || interpolated == 0) begin
            fail("a table case was not reached");
        end
        if (errors == 0) begin
            $display("tb_lane_table: PASS");
        end else begin
            $display("tb_lane_table: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
