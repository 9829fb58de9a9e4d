// FMA special operands
`timescale 1ps / 1ps

module fma_special_tb;

    localparam int TIMEOUT_CYCLES = 2000;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic [31:0] in_a = '0;
    logic [31:0] in_b = '0;
    logic [31:0] in_c = '0;
    logic [6:0]  in_tag = '0;
    logic        ahead_valid;
    logic [6:0]  ahead_tag;
    logic        out_valid;
    logic [31:0] out_result;
    logic [6:0]  out_tag;

    always #450 clk = ~clk;

    mfit_fma dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_a       (in_a),
        .in_b       (in_b),
        .in_c       (in_c),
        .in_tag     (in_tag),
        .ahead_valid(ahead_valid),
        .ahead_tag  (ahead_tag),
        .out_valid  (out_valid),
        .out_result (out_result),
        .out_tag    (out_tag)
    );

    // Operations and their binary32 results. A want of 7fc00000 stands for
    // any NaN, because IEEE 754 leaves the payload of a NaN result open.
    typedef struct {
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] want;
        string       what;
    } operation_t;

    localparam logic [31:0] ANY_NAN = 32'h7fc0_0000;

    operation_t operations[$] = '{
        // NaN in b
        '{32'h3f80_0000, 32'h7fc0_0000, 32'h0000_0000, ANY_NAN, "1 * qNaN + 0"},
        '{32'h4000_0000, 32'h7f80_0001, 32'h3f80_0000, ANY_NAN, "2 * sNaN + 1"},
        '{32'h0000_0000, 32'hffc0_0001, 32'h3f80_0000, ANY_NAN, "0 * -NaN + 1"},
        '{32'h7f80_0000, 32'h7fff_ffff, 32'h0000_0000, ANY_NAN, "inf * NaN + 0"},
        '{32'h3f80_0000, 32'h7fc0_0000, 32'h7f80_0000, ANY_NAN, "1 * NaN + inf"},
        '{32'h0040_0000, 32'hff80_0001, 32'h0000_0000, ANY_NAN, "subnormal * -sNaN + 0"},

        // Finite b with exponent field fd, next to the NaN code
        '{32'h3f80_0000, 32'h7ec0_0000, 32'h0000_0000, 32'h7ec0_0000, "1 * 1.5p126"},
        '{32'h3f00_0000, 32'h7eaa_aaaa, 32'h0000_0000, 32'h7e2a_aaaa, "0.5 * 1.333p126"},
        '{32'hbf80_0000, 32'h7eff_ffff, 32'h7e80_0000, 32'hfe7f_fffe, "-1 * 1.fffffep126 + 2^126"},
        '{32'h4000_0000, 32'h7e80_0001, 32'h0000_0000, 32'h7f00_0001, "2 * 1.000002p126"},
        '{32'h4080_0000, 32'h7ec0_0000, 32'h0000_0000, 32'h7f80_0000, "4 * 1.5p126 overflows"},

        // Other special classes
        '{32'h7fc0_0000, 32'h3f80_0000, 32'h0000_0000, ANY_NAN, "NaN * 1 + 0"},
        '{32'h3f80_0000, 32'h3f80_0000, 32'hffc0_0000, ANY_NAN, "1 * 1 + NaN"},
        '{32'h7f80_0000, 32'h0000_0000, 32'h3f80_0000, ANY_NAN, "inf * 0 + 1"},
        '{32'h7f80_0000, 32'h3f80_0000, 32'hff80_0000, ANY_NAN, "inf * 1 - inf"},
        '{32'h7f80_0000, 32'hbf80_0000, 32'h3f80_0000, 32'hff80_0000, "inf * -1 + 1"},

        // Ordinary results, one rounding each
        '{32'h4000_0000, 32'h4040_0000, 32'h3f80_0000, 32'h40e0_0000, "2 * 3 + 1"},
        '{32'h3f80_0001, 32'h3f80_0001, 32'hbf80_0000, 32'h3480_0000, "tie to even after cancellation"},
        '{32'h3f80_0001, 32'h3f80_0001, 32'hbf80_0002, 32'h2880_0000, "exact cancellation to 2^-46"},
        '{32'h5fff_ffff, 32'h00ff_ffff, 32'h0000_0000, 32'h217f_fffe, "large times smallest binade"},

        // Results below 2^-126 whose 24 leading bits are all ones
        '{32'h1fff_ffff, 32'h1f80_0000, 32'h0000_0000, 32'h0000_0000, "1.fffffep-128 flushes"},
        '{32'h9fff_ffff, 32'h1f80_0000, 32'h8000_0000, 32'h8000_0000, "-1.fffffep-128 flushes to -0"},
        '{32'h1fff_ffff, 32'h9f80_0000, 32'h0000_0000, 32'h8000_0000, "-1.fffffep-128 + 0 flushes to -0"},
        '{32'h1fff_ffff, 32'h1c80_0000, 32'h0000_0000, 32'h0000_0000, "1.fffffep-134 flushes"},
        '{32'h1fff_ffff, 32'h1f80_0000, 32'h0000_0001, 32'h0000_0000, "subnormal addend"},
        '{32'h1fff_ffff, 32'h2000_0000, 32'h0000_0000, 32'h0080_0000, "1.fffffep-127 rounds to 2^-126"},
        '{32'h1fff_fffe, 32'h2000_0000, 32'h0000_0000, 32'h0000_0000, "1.fffffcp-127 flushes"}
    };

    function automatic bit is_nan(logic [31:0] value);
        return value[30:23] == 8'hff && value[22:0] != '0;
    endfunction

    function automatic bit agrees(logic [31:0] got, logic [31:0] want);
        if (want == ANY_NAN) begin
            return is_nan(got);
        end
        return got === want;
    endfunction

    int cycle = 0;
    int checked = 0;
    int failures = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > TIMEOUT_CYCLES) begin
            $display("BENCH FAIL timeout after %0d of %0d operations", checked, operations.size());
            $fatal(1, "fma_special_tb: timeout");
        end
    end

    // Check each result against its operation, in issue order
    always @(negedge clk) begin
        if (!rst && out_valid) begin
            operation_t operation;
            operation = operations[out_tag];
            if (int'(out_tag) != checked) begin
                $display("MISMATCH tag %0d, expected %0d", out_tag, checked);
                failures++;
            end
            if (!agrees(out_result, operation.want)) begin
                $display("MISMATCH %s: %08h * %08h + %08h gives %08h, expected %08h", operation.what,
                         operation.a, operation.b, operation.c, out_result, operation.want);
                failures++;
            end
            checked++;
        end
    end

    // Drive each operation on the falling edge, so that the stage clock
    // gates never race the bench.
    task automatic drive(int index);
        @(negedge clk);
        in_valid = 1'b1;
        in_a = operations[index].a;
        in_b = operations[index].b;
        in_c = operations[index].c;
        in_tag = 7'(index);
    endtask

    task automatic pause();
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // Issue half the operations back to back and the rest with gaps
    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        $display("fma_special_tb: %0d operations", operations.size());

        for (int i = 0; i < operations.size(); i++) begin
            drive(i);
            if (i >= operations.size() / 2) begin
                pause();
            end
        end
        pause();

        repeat (10) @(posedge clk);
        $display("fma_special_tb: %0d of %0d checked, %0d failures", checked, operations.size(), failures);
        if (failures != 0 || checked != operations.size()) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
