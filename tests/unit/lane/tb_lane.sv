// Lane, weight table and accumulator testbench

`timescale 1ps/1ps

module tb_lane;

    parameter int LANES = 2;
    parameter int FRAMES = 40;

    localparam int SLOTS = (LANES == 3) ? 3 : 2;
    localparam int PRODUCT_BITS = 21 * 40 + 6 * 46;
    localparam int TIMEOUT_CYCLES = 2_000_000;

    // Run the clock
    logic clk = 1'b0;
    logic rst = 1'b0;
    logic scan_en = 1'b0;

    always #450 clk = ~clk;

    // Drive the issue side as the sequencer and the ring do
    logic                 rd_valid = 1'b0;
    logic [7:0]           rd_col = '0;
    logic [LANES-1:0]     tag_active = '0;
    logic [1:0]           tag_y = '0;
    logic [1:0]           tag_slot = '0;
    logic                 tag_unit = 1'b0;
    logic                 tag_first = 1'b0;
    logic                 tag_last = 1'b0;
    logic [LANES*64-1:0]  issue_data = '0;
    logic [LANES*64-1:0]  ring_data = '0;
    logic [SLOTS*120-1:0] slot_params = '0;
    logic [15:0]          wscale = 16'd0;

    // Connect the weight table
    logic        table_wr = 1'b0;
    logic [5:0]  table_wr_index = '0;
    logic [12:0] table_wr_data = '0;
    logic [5:0]  table_rd_index = '0;
    logic [12:0] table_stg_rdata;
    logic [12:0] table_wrk_rdata;
    logic        table_copy = 1'b0;
    logic [LANES*12-1:0] table_lane_index;
    logic [LANES*26-1:0] table_lane_data;

    // Collect the lane outputs
    logic [LANES-1:0]              lane_out_valid;
    logic [LANES-1:0]              lane_out_use;
    logic [LANES-1:0]              lane_out_first;
    logic [LANES-1:0]              lane_out_last;
    logic [LANES*2-1:0]            lane_out_slot;
    logic [LANES*PRODUCT_BITS-1:0] lane_out_products;

    // Connect the accumulator
    logic             snap_valid;
    logic [1:0]       snap_slot;
    logic [27*56-1:0] snap_sums;
    logic             snap_take = 1'b0;
    logic             acc_ready;
    logic             pass_done;
    logic [1:0]       pass_done_slot;

    // Build the units as the top level does
    mfit_weight_table #(
        .LANES(LANES)
    ) u_weight_table (
        .clk       (clk),
        .rst       (rst),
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

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        mfit_lane #(
            .SLOTS(SLOTS)
        ) u_lane (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .in_valid    (rd_valid),
            .in_active   (tag_active[lane]),
            .in_x        (rd_col + 8'(lane)),
            .in_y        (tag_y),
            .in_slot     (tag_slot),
            .in_unit     (tag_unit),
            .in_first    (tag_first),
            .in_last     (tag_last),
            .tile        (ring_data[lane*64 +: 64]),
            .slot_params (slot_params),
            .wscale      (wscale),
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

    mfit_accumulator #(
        .LANES(LANES)
    ) u_accumulator (
        .clk           (clk),
        .rst           (rst),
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

    // Draw random numbers by xorshift64*, the same stream in every simulator
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    longint unsigned junk_state = 64'hD1B5_4A32_D192_ED03;

    function automatic longint unsigned step_random(ref longint unsigned state);
        state = state ^ (state >> 12);
        state = state ^ (state << 25);
        state = state ^ (state >> 27);
        return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function automatic int pick(int low, int high);
        longint unsigned value = step_random(random_state) >> 16;
        return low + int'(value % longint'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return pick(0, 99) < percent;
    endfunction

    // Count errors and cases
    int errors = 0;
    int cover_used = 0;
    int cover_unit = 0;
    int cover_zero_weight = 0;
    int cover_unusable = 0;
    int cover_not_psd = 0;
    int cover_inactive = 0;
    int cover_saturated = 0;
    int cover_saturated_cancel = 0;
    int cover_rounding_tie = 0;
    int cover_distance_clipped = 0;
    int cover_beyond_table = 0;
    int cover_interpolated = 0;
    int cover_column_255 = 0;
    int cover_extreme_displacement = 0;
    int cover_extreme_info = 0;
    int cover_scale_zero = 0;
    int cover_back_to_back = 0;
    int cover_isolated = 0;
    int cover_clipped_entry = 0;
    int cover_readback = 0;
    int passes_checked = 0;
    int tiles_checked = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    // Compute weights and products from the specification's formulas
    int staging_table[64];
    int working_table[64];

    function automatic longint field(logic [119:0] params, int index);
        return longint'($signed(params[index*20 +: 20]));
    endfunction

    function automatic longint saturate16(longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    function automatic longint reference_weight(logic [63:0] word, int x, int y, logic [119:0] params,
                                                int scale, bit unit);
        longint dx = longint'($signed(word[14:0]));
        longint dy = longint'($signed(word[29:15]));
        longint info_xx = longint'(word[39:30]);
        longint info_xy = longint'($signed(word[49:40]));
        longint info_yy = longint'(word[59:50]);
        longint px;
        longint py;
        longint ex;
        longint ey;
        longint d2;
        longint v;
        longint i;
        longint f;
        longint w;
        if (unit) begin
            cover_unit++;
            return 4096;
        end
        px = field(params, 0) * 256 + field(params, 1) * x + field(params, 2) * y;
        py = field(params, 3) * 256 + field(params, 4) * x + field(params, 5) * y;
        ex = saturate16((dx * 4096 - px + 2048) >>> 12);
        ey = saturate16((dy * 4096 - py + 2048) >>> 12);
        if (((dx * 4096 - px + 2048) & 4095) == 0 || ((dy * 4096 - py + 2048) & 4095) == 0) begin
            cover_rounding_tie++;
        end
        d2 = info_xx * ex * ex + 2 * info_xy * ex * ey + info_yy * ey * ey;
        if (d2 < 0) begin
            fail($sformatf("negative d2 %0d for a usable tile", d2));
        end
        v = (d2 * longint'(scale)) >>> 16;
        if (ex != (dx * 4096 - px + 2048) >>> 12 || ey != (dy * 4096 - py + 2048) >>> 12) begin
            cover_saturated++;
            if (v < 16128) begin
                cover_saturated_cancel++;
            end
        end
        if (d2 >= 64'sd1 << 30 && d2 < 64'sd1 << 31 && scale > 0 && scale < 16) begin
            cover_distance_clipped++;
        end
        if (v >= 16128) begin
            cover_beyond_table++;
            return longint'(working_table[63]);
        end
        i = v >>> 8;
        f = v & 255;
        w = longint'(working_table[i])
            + (((longint'(working_table[i + 1]) - longint'(working_table[i])) * f + 128) >>> 8);
        if (f != 0 && working_table[i] != working_table[i + 1]) begin
            cover_interpolated++;
        end
        return w;
    endfunction

    typedef logic [26:0][63:0] sums_t;

    function automatic sums_t reference_products(logic [63:0] word, int x, int y, longint w);
        longint dx = longint'($signed(word[14:0]));
        longint dy = longint'($signed(word[29:15]));
        longint info [2][2];
        longint phi [3];
        sums_t  products;
        int     k = 0;
        info[0][0] = longint'(word[39:30]);
        info[0][1] = longint'($signed(word[49:40]));
        info[1][0] = info[0][1];
        info[1][1] = longint'(word[59:50]);
        phi[0] = 1;
        phi[1] = x;
        phi[2] = y;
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

    // Queue the expected results
    typedef struct packed {
        logic       use_products;
        logic       first;
        logic       last;
        logic [1:0] slot;
        sums_t      products;
    } tile_expect_t;

    typedef struct packed {
        logic [1:0] slot;
        sums_t      sums;
    } pass_expect_t;

    tile_expect_t tile_queue [$];
    pass_expect_t pass_queue [$];
    logic [1:0]   done_queue [$];
    int           passes_in_flight = 0;
    bit [3:0]     slot_busy = '0;

    // Check every tile at the lane outputs. The lanes run in step, and the
    // queue holds each issue's tiles in lane order.
    always @(posedge clk) begin
        if (!rst && lane_out_valid != '0) begin
            if (lane_out_valid != '1) begin
                fail($sformatf("lanes out of step: out_valid %b", lane_out_valid));
            end
            for (int lane = 0; lane < LANES; lane++) begin
                tile_expect_t expected;
                if (tile_queue.size() == 0) begin
                    fail($sformatf("lane %0d gives a tile nothing was issued for", lane));
                    break;
                end
                expected = tile_queue.pop_front();
                tiles_checked++;
                if (lane_out_use[lane] !== expected.use_products || lane_out_first[lane] !== expected.first
                        || lane_out_last[lane] !== expected.last
                        || lane_out_slot[lane*2 +: 2] !== expected.slot) begin
                    fail($sformatf("lane %0d tags: use %b first %b last %b slot %0d, expected %b %b %b %0d",
                                   lane, lane_out_use[lane], lane_out_first[lane], lane_out_last[lane],
                                   lane_out_slot[lane*2 +: 2], expected.use_products, expected.first,
                                   expected.last, expected.slot));
                end else if (expected.use_products) begin
                    for (int k = 0; k < 27; k++) begin
                        longint got;
                        if (k < 21) begin
                            got = longint'($signed(lane_out_products[lane*PRODUCT_BITS + k*40 +: 40]));
                        end else begin
                            got = longint'($signed(lane_out_products[lane*PRODUCT_BITS + 840 + (k-21)*46 +: 46]));
                        end
                        if (got !== longint'(expected.products[k])) begin
                            fail($sformatf("lane %0d product %0d is %0d, expected %0d", lane, k, got,
                                           longint'(expected.products[k])));
                        end
                    end
                end
            end
        end
    end

    // Check that the product stages hold still for tiles that add nothing
    for (genvar lane = 0; lane < LANES; lane++) begin : g_still
        logic [82:0]  inputs_before;
        logic [143:0] weighted_before;
        logic [247:0] moments_before;
        logic [761:0] products_before;
        logic [14:11] enable_before = '0;
        bit           armed = 1'b0;

        always @(negedge clk) begin
            if (armed) begin
                if (!enable_before[11] && g_lane[lane].u_lane.u_product_inputs.q !== inputs_before) begin
                    fail($sformatf("lane %0d product inputs changed for a tile with nothing to add", lane));
                end
                if (!enable_before[12] && g_lane[lane].u_lane.u_weighted.q !== weighted_before) begin
                    fail($sformatf("lane %0d weighted stage changed with no product", lane));
                end
                if (!enable_before[13] && g_lane[lane].u_lane.u_moments.q !== moments_before) begin
                    fail($sformatf("lane %0d moment stage changed with no product", lane));
                end
                if (!enable_before[14] && g_lane[lane].u_lane.u_products.q !== products_before) begin
                    fail($sformatf("lane %0d product register changed with no product", lane));
                end
            end
            if (g_lane[lane].u_lane.valid[11] && !g_lane[lane].u_lane.use_products[11]) begin
                cover_isolated++;
            end
            armed = !rst;
            enable_before = g_lane[lane].u_lane.use_products[14:11];
            inputs_before = g_lane[lane].u_lane.u_product_inputs.q;
            weighted_before = g_lane[lane].u_lane.u_weighted.q;
            moments_before = g_lane[lane].u_lane.u_moments.q;
            products_before = g_lane[lane].u_lane.u_products.q;
        end
    end

    // Return the ring word one cycle after the issue
    always @(posedge clk) begin
        logic [LANES*64-1:0] junk;
        for (int lane = 0; lane < LANES; lane++) begin
            junk[lane*64 +: 64] = step_random(junk_state);
        end
        ring_data <= rd_valid ? issue_data : junk;
    end

    // Take each snapshot within 48 cycles, as the solver does, and check its sums
    int take_countdown = -1;

    always @(posedge clk) begin
        snap_take <= 1'b0;
        if (rst) begin
            take_countdown = -1;
        end else begin
            if (snap_valid && !snap_take && take_countdown < 0) begin
                take_countdown = chance(30) ? 0 : (chance(30) ? 46 : pick(0, 46));
            end else if (take_countdown > 0) begin
                take_countdown--;
            end
            if (snap_valid && !snap_take && take_countdown == 0) begin
                take_countdown = -1;
                if (pass_queue.size() == 0) begin
                    fail("snapshot with no pass expected");
                end else begin
                    pass_expect_t expected;
                    expected = pass_queue.pop_front();
                    passes_checked++;
                    if (snap_slot !== expected.slot) begin
                        fail($sformatf("snapshot slot %0d, expected %0d", snap_slot, expected.slot));
                    end
                    for (int k = 0; k < 27; k++) begin
                        longint got;
                        got = longint'($signed(snap_sums[k*56 +: 56]));
                        if (got !== longint'(expected.sums[k])) begin
                            fail($sformatf("pass %0d sum %0d is %0d, expected %0d", passes_checked, k, got,
                                           longint'(expected.sums[k])));
                        end
                    end
                end
                snap_take <= 1'b1;
            end
        end
    end

    // Check pass_done against the passes in flight
    always @(posedge clk) begin
        if (!rst && pass_done) begin
            if (done_queue.size() == 0) begin
                fail("pass_done with no pass in flight");
            end else begin
                logic [1:0] slot;
                slot = done_queue.pop_front();
                if (pass_done_slot !== slot) begin
                    fail($sformatf("pass_done_slot %0d, expected %0d", pass_done_slot, slot));
                end
                slot_busy[slot] = 1'b0;
                passes_in_flight--;
            end
        end
    end

    // Stop a run that hangs
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (cycle > TIMEOUT_CYCLES) begin
            $fatal(1, "tb_lane: timeout after %0d cycles", cycle);
        end
    end

    // Keep the frame's geometry and motion
    int    columns;
    real   motion_x [3];
    real   motion_y [3];
    real   noise;

    task automatic idle_cycles(int count);
        repeat (count) begin
            @(posedge clk);
            rd_valid <= 1'b0;
            tag_active <= '0;
        end
    endtask

    task automatic wait_pipeline_empty();
        idle_cycles(1);
        while (passes_in_flight != 0) begin
            idle_cycles(1);
        end
        idle_cycles(2);
    endtask

    // Write, copy and read back the weight table
    task automatic write_entry(int index, int value);
        @(posedge clk);
        table_wr <= 1'b1;
        table_wr_index <= 6'(index);
        table_wr_data <= 13'(value);
        staging_table[index] = (value > 4096) ? 4096 : value;
        if (value > 4096) begin
            cover_clipped_entry++;
        end
    endtask

    task automatic load_table(int mode);
        int order [64];
        int count;
        for (int i = 0; i < 64; i++) begin
            order[i] = i;
        end
        for (int i = 63; i > 0; i--) begin
            int j = pick(0, i);
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
        end
        count = chance(50) ? 64 : pick(1, 64);
        for (int n = 0; n < count; n++) begin
            int i = order[n];
            int value;
            case (mode)
                0: value = int'(4096.0 * (1.0 - real'(i) / 63.0) * (1.0 - real'(i) / 63.0)) + pick(-40, 40);
                1: value = pick(0, 8191);
                2: value = chance(70) ? 0 : pick(0, 4096);
                default: value = (i < 32) ? 4096 : 0;
            endcase
            if (value < 0) begin
                value = 0;
            end
            write_entry(i, value);
            if (chance(30)) begin
                @(posedge clk);
                table_wr <= 1'b0;
                idle_cycles(pick(0, 2));
            end
        end
        @(posedge clk);
        table_wr <= 1'b0;

        // Copy right after the last write, or a few cycles later
        if (chance(50)) begin
            idle_cycles(pick(1, 3));
        end
        table_copy <= 1'b1;
        working_table = staging_table;
        @(posedge clk);
        table_copy <= 1'b0;
        idle_cycles(2);
        for (int n = 0; n < 8; n++) begin
            int i = pick(0, 63);
            @(posedge clk);
            table_rd_index <= 6'(i);
            @(posedge clk);
            @(negedge clk);
            cover_readback++;
            if (table_stg_rdata !== 13'(staging_table[i]) || table_wrk_rdata !== 13'(working_table[i])) begin
                fail($sformatf("table entry %0d reads %0d/%0d, expected %0d/%0d", i, table_stg_rdata,
                               table_wrk_rdata, staging_table[i], working_table[i]));
            end
        end
    endtask

    // Make tile words
    function automatic logic [14:0] displacement(real value);
        longint rounded = longint'(value);
        if (rounded > 16383) begin
            rounded = 16383;
        end
        if (rounded < -16384) begin
            rounded = -16384;
        end
        return 15'(rounded);
    endfunction

    // Place the residual of a component at a chosen value, or return 0 when
    // no displacement in range reaches it.
    function automatic bit aim_residual(longint prediction, longint target, output logic [14:0] value);
        longint lowest = target * 4096 + prediction - 2048;
        longint d = (lowest >= 0) ? (lowest + 4095) / 4096 : -((-lowest) / 4096);
        value = 15'(d);
        return d >= -16384 && d <= 16383;
    endfunction

    function automatic logic [63:0] make_tile(int x, int y, logic [119:0] params, bit edges, output bit usable);
        logic [63:0] word = '0;
        int          info_xx;
        int          info_xy;
        int          info_yy;
        int          bound;
        bit          valid = !chance(8);
        bit          extreme = chance(12);
        real         true_x = motion_x[0] + motion_x[1] * x + motion_x[2] * y;
        real         true_y = motion_y[0] + motion_y[1] * x + motion_y[2] * y;
        real         gauss_x = (real'(pick(-1000, 1000)) + real'(pick(-1000, 1000))) / 1000.0;
        real         gauss_y = (real'(pick(-1000, 1000)) + real'(pick(-1000, 1000))) / 1000.0;
        longint      px = field(params, 0) * 256 + field(params, 1) * x + field(params, 2) * y;
        longint      py = field(params, 3) * 256 + field(params, 4) * x + field(params, 5) * y;
        logic [14:0] aimed;
        if (edges && chance(40)) begin
            // One residual saturates and the other nearly cancels it, so that
            // the saturated value shows in a small distance.
            int  k = pick(1, 511);
            bit  opposite = chance(50);
            longint saturated;
            word[14:0] = (px < 0) ? 15'h3fff : 15'h4000;
            saturated = saturate16((longint'($signed(word[14:0])) * 4096 - px + 2048) >>> 12);
            info_xx = k;
            info_yy = k;
            info_xy = opposite ? k : -k;
            word[29:15] = displacement(true_y);
            if (aim_residual(py, (opposite ? -saturated : saturated) + longint'(pick(-2, 2)), aimed)) begin
                word[29:15] = aimed;
            end
        end else if (extreme) begin
            case (pick(0, 6))
                0: begin info_xx = 1023; info_xy = -512; info_yy = 1023; end
                1: begin info_xx = 1023; info_xy = 511; info_yy = 1023; end
                2: begin info_xx = 512; info_xy = -512; info_yy = 512; end
                3: begin info_xx = 1023; info_xy = 0; info_yy = 0; end
                4: begin info_xx = 0; info_xy = 0; info_yy = 1023; end
                5: begin info_xx = 0; info_xy = 0; info_yy = 0; end
                default: begin info_xx = 1023; info_xy = 0; info_yy = 1023; end
            endcase
            word[14:0] = chance(50) ? 15'h4000 : (chance(50) ? 15'h3fff : displacement(true_x));
            word[29:15] = chance(50) ? 15'h4000 : (chance(50) ? 15'h3fff : displacement(true_y));
        end else begin
            info_xx = pick(0, 1023);
            info_yy = pick(0, 1023);
            bound = int'($sqrt(real'(info_xx) * real'(info_yy)));
            if (chance(5)) begin
                info_xy = (chance(50) ? 1 : -1) * (bound + pick(1, 20));
            end else begin
                info_xy = pick(-bound, bound);
            end
            if (info_xy > 511) begin
                info_xy = 511;
            end
            if (info_xy < -512) begin
                info_xy = -512;
            end
            if (chance(5)) begin
                word[14:0] = 15'(pick(-16384, 16383));
                word[29:15] = 15'(pick(-16384, 16383));
            end else begin
                word[14:0] = displacement(true_x + noise * gauss_x);
                word[29:15] = displacement(true_y + noise * gauss_y);
            end
        end
        word[39:30] = 10'(info_xx);
        word[49:40] = 10'(info_xy);
        word[59:50] = 10'(info_yy);
        usable = valid && (longint'(info_xx) * info_yy >= longint'(info_xy) * info_xy);
        if (valid && !usable) begin
            cover_not_psd++;
        end
        word[60] = usable;
        word[63:61] = 3'(pick(0, 7));
        return word;
    endfunction

    function automatic logic [19:0] parameter_field(real value);
        longint rounded = longint'(value);
        if (rounded > 524287) begin
            rounded = 524287;
        end
        if (rounded < -524288) begin
            rounded = -524288;
        end
        return 20'(rounded);
    endfunction

    function automatic logic [119:0] make_reference(int mode);
        logic [119:0] params;
        case (mode)
            0: params = '0;
            1: begin
                for (int i = 0; i < 6; i++) begin
                    params[i*20 +: 20] = 20'(pick(-524288, 524287));
                end
            end
            2: begin
                for (int i = 0; i < 6; i++) begin
                    params[i*20 +: 20] = chance(50) ? 20'h80000 : 20'h7ffff;
                end
            end
            4: begin
                params[0 +: 20] = parameter_field(real'(16 * int'(motion_x[0]) + 8));
                params[20 +: 20] = parameter_field(real'(4096 * int'(motion_x[1])));
                params[40 +: 20] = parameter_field(real'(4096 * int'(motion_x[2]) + pick(-1, 1)));
                params[60 +: 20] = parameter_field(real'(16 * int'(motion_y[0]) + 8));
                params[80 +: 20] = parameter_field(real'(4096 * int'(motion_y[1])));
                params[100 +: 20] = parameter_field(real'(4096 * int'(motion_y[2]) + pick(-1, 1)));
            end
            default: begin
                params[0 +: 20] = parameter_field(motion_x[0] * 16.0 + real'(pick(-64, 64)));
                params[20 +: 20] = parameter_field(motion_x[1] * 4096.0 + real'(pick(-256, 256)));
                params[40 +: 20] = parameter_field(motion_x[2] * 4096.0 + real'(pick(-4096, 4096)));
                params[60 +: 20] = parameter_field(motion_y[0] * 16.0 + real'(pick(-64, 64)));
                params[80 +: 20] = parameter_field(motion_y[1] * 4096.0 + real'(pick(-256, 256)));
                params[100 +: 20] = parameter_field(motion_y[2] * 4096.0 + real'(pick(-4096, 4096)));
            end
        endcase
        return params;
    endfunction

    // Issue one pass over a window, as the sequencer does
    int next_slot = 0;

    task automatic run_pass(int pass_number);
        int           slot = next_slot;
        bit           unit = chance(15);
        int           window = pick(0, 3);
        int           first_y = (window == 1) ? 0 : -1;
        int           last_y = (window == 2) ? 0 : ((window == 3) ? first_y : 1);
        int           issues;
        bit           stalls = chance(40);
        int           reference_mode = pick(0, 9);
        logic [119:0] params;
        bit           edges;
        sums_t        sums = '0;
        int           issued = 0;

        next_slot = (next_slot + 1) % SLOTS;
        reference_mode = (reference_mode < 5) ? 3 : ((reference_mode < 7) ? 4 : reference_mode - 7);
        params = make_reference(reference_mode);
        edges = (reference_mode == 1 || reference_mode == 2) && chance(50);
        issues = (last_y - first_y + 1) * ((columns + LANES - 1) / LANES);

        // Wait as the sequencer's start rules say
        while (slot_busy[slot]) begin
            idle_cycles(1);
        end
        if (issues < 64) begin
            while (passes_in_flight != 0 || !acc_ready) begin
                idle_cycles(1);
            end
        end

        // Set the slot's reference set
        slot_params[slot*120 +: 120] = params;
        slot_busy[slot] = 1'b1;
        passes_in_flight++;
        done_queue.push_back(2'(slot));

        for (int y = first_y; y <= last_y; y++) begin
            for (int column = 0; column < columns; column += LANES) begin
                logic [LANES*64-1:0] data;
                logic [LANES-1:0]    active;
                while (stalls && chance(20)) begin
                    idle_cycles(1);
                end
                @(posedge clk);
                if (issued == 0 && rd_valid) begin
                    cover_back_to_back++;
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    tile_expect_t expected;
                    bit           usable;
                    int           x = column + lane;
                    expected = '0;
                    expected.first = issued == 0;
                    expected.last = issued == issues - 1;
                    expected.slot = 2'(slot);
                    active[lane] = x < columns;
                    if (active[lane]) begin
                        data[lane*64 +: 64] = make_tile(x, y, params, edges, usable);
                        if (!usable) begin
                            cover_unusable++;
                        end else begin
                            longint w;
                            w = reference_weight(data[lane*64 +: 64], x, y, params, int'(wscale), unit);
                            cover_used++;
                            if (w == 0) begin
                                cover_zero_weight++;
                            end else begin
                                expected.use_products = 1'b1;
                                expected.products = reference_products(data[lane*64 +: 64], x, y, w);
                                for (int k = 0; k < 27; k++) begin
                                    sums[k] = longint'(sums[k]) + longint'(expected.products[k]);
                                end
                                if (x == 255) begin
                                    cover_column_255++;
                                end
                                if (data[lane*64 + 14 -: 15] == 15'h4000 || data[lane*64 + 14 -: 15] == 15'h3fff
                                        || data[lane*64 + 29 -: 15] == 15'h4000
                                        || data[lane*64 + 29 -: 15] == 15'h3fff) begin
                                    cover_extreme_displacement++;
                                end
                                if (data[lane*64 + 39 -: 10] == 10'd1023 || data[lane*64 + 59 -: 10] == 10'd1023
                                        || data[lane*64 + 49 -: 10] == 10'h200
                                        || data[lane*64 + 49 -: 10] == 10'h1ff) begin
                                    cover_extreme_info++;
                                end
                            end
                        end
                    end else begin
                        data[lane*64 +: 64] = {step_random(random_state)};
                        cover_inactive++;
                    end
                    tile_queue.push_back(expected);
                end
                rd_valid <= 1'b1;
                rd_col <= 8'(column);
                tag_active <= active;
                tag_y <= 2'(y);
                tag_slot <= 2'(slot);
                tag_unit <= unit;
                tag_first <= issued == 0;
                tag_last <= issued == issues - 1;
                issue_data <= data;
                issued++;
            end
        end
        pass_queue.push_back({2'(slot), sums});
        if (pass_number % 25 == 0) begin
            $display("tb_lane: pass %0d issued (%0d columns, %0d tiles checked, %0d errors)", pass_number,
                     columns, tiles_checked, errors);
        end
    endtask

    // Run the frames
    int seed = 1;
    int passes = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
        junk_state = junk_state + longint'(seed);
        for (int i = 0; i < 64; i++) begin
            staging_table[i] = 4096;
            working_table[i] = 4096;
        end
        $display("tb_lane: LANES=%0d seed=%0d frames=%0d", LANES, seed, FRAMES);
        // Reset for a single cycle, the shortest the units must take
        idle_cycles(3);
        rst <= 1'b1;
        idle_cycles(1);
        rst <= 1'b0;
        idle_cycles(2);

        // Check both table copies after reset
        for (int i = 0; i < 64; i += 9) begin
            @(posedge clk);
            table_rd_index <= 6'(i);
            @(posedge clk);
            @(negedge clk);
            if (table_stg_rdata !== 13'd4096 || table_wrk_rdata !== 13'd4096) begin
                fail($sformatf("table entry %0d after reset reads %0d/%0d", i, table_stg_rdata, table_wrk_rdata));
            end
        end

        for (int frame = 0; frame < FRAMES; frame++) begin
            int frame_passes;
            frame_passes = pick(1, 8);
            wait_pipeline_empty();

            // Choose the frame's working set
            if (frame > 0 && !chance(10)) begin
                load_table(pick(0, 3));
            end
            case (pick(0, 9))
                0: wscale = 16'd0;
                1: wscale = 16'hffff;
                2: wscale = 16'(pick(0, 255));
                3: wscale = 16'(pick(1, 15));
                default: wscale = 16'(pick(0, 65535));
            endcase
            if (wscale == 0) begin
                cover_scale_zero++;
            end
            case (pick(0, 4))
                0: columns = 256;
                1: columns = pick(2, 9);
                default: columns = pick(2, 256);
            endcase
            motion_x[0] = real'(pick(-3000, 3000));
            motion_x[1] = real'(pick(-2000, 2000)) / 100.0;
            motion_x[2] = real'(pick(-400, 400)) / 10.0;
            motion_y[0] = real'(pick(-3000, 3000));
            motion_y[1] = real'(pick(-2000, 2000)) / 100.0;
            motion_y[2] = real'(pick(-400, 400)) / 10.0;
            case (pick(0, 3))
                0: noise = 0.5;
                1: noise = 3.0;
                2: noise = 12.0;
                default: noise = 60.0;
            endcase

            for (int n = 0; n < frame_passes; n++) begin
                passes++;
                run_pass(passes);
                if (chance(20)) begin
                    idle_cycles(pick(1, 30));
                end
            end
        end

        wait_pipeline_empty();
        while (pass_queue.size() != 0) begin
            @(posedge clk);
        end
        idle_cycles(4);

        // Report the results
        if (tile_queue.size() != 0) begin
            fail($sformatf("the lanes still owe %0d tiles", tile_queue.size()));
        end
        if (passes_checked != passes) begin
            fail($sformatf("%0d passes issued, %0d snapshots checked", passes, passes_checked));
        end
        $display("tb_lane: %0d passes, %0d tiles, %0d used, %0d unit, %0d zero weight, %0d unusable (%0d not PSD)",
                 passes_checked, tiles_checked, cover_used, cover_unit, cover_zero_weight, cover_unusable,
                 cover_not_psd);
        $display("tb_lane: %0d inactive, %0d saturated, %0d beyond table, %0d interpolated, %0d at x=255",
                 cover_inactive, cover_saturated, cover_beyond_table, cover_interpolated, cover_column_255);
        $display("tb_lane: %0d extreme dx/dy, %0d extreme info, %0d scale 0 frames, %0d back to back, %0d isolated",
                 cover_extreme_displacement, cover_extreme_info, cover_scale_zero, cover_back_to_back,
                 cover_isolated);
        $display("tb_lane: %0d clipped table writes, %0d table readbacks", cover_clipped_entry, cover_readback);
        $display("tb_lane: %0d saturated inside the table, %0d rounding ties, %0d distances clipped at small scale",
                 cover_saturated_cancel, cover_rounding_tie, cover_distance_clipped);
        if (cover_unit == 0 || cover_zero_weight == 0 || cover_unusable == 0 || cover_not_psd == 0
                || (LANES > 1 && cover_inactive == 0) || cover_saturated == 0 || cover_beyond_table == 0
                || cover_interpolated == 0 || cover_column_255 == 0 || cover_extreme_displacement == 0
                || cover_extreme_info == 0 || cover_back_to_back == 0 || cover_isolated == 0
                || cover_clipped_entry == 0 || cover_readback == 0 || cover_saturated_cancel == 0
                || cover_rounding_tie == 0 || cover_distance_clipped == 0) begin
            fail("a case was not covered");
        end
        if (errors != 0) begin
            $fatal(1, "tb_lane: FAIL with %0d errors", errors);
        end
        $display("tb_lane: PASS");
        $finish;
    end

endmodule
