// Solver testbench
`timescale 1ns / 1ps

module solver_tb;

    parameter int SLOTS = 2;

    localparam int MAX_PROBLEMS = 4096;
    localparam int LATENCY_LIMIT = 420;
    localparam int TAKE_LIMIT = 48;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               snap_valid = 1'b0;
    logic [1:0]         snap_slot = '0;
    logic [27*56-1:0]   snap_sums = '0;
    logic               snap_take;
    logic               res_valid;
    logic [1:0]         res_slot;
    logic [119:0]       res_params;
    logic               res_degenerate;

    always #0.45 clk = ~clk;

    mfit_solver #(
        .SLOTS(SLOTS)
    ) dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .snap_valid    (snap_valid),
        .snap_slot     (snap_slot),
        .snap_sums     (snap_sums),
        .snap_take     (snap_take),
        .res_valid     (res_valid),
        .res_slot      (res_slot),
        .res_params    (res_params),
        .res_degenerate(res_degenerate)
    );

    // Vectors
    logic [27*56-1:0] sums [MAX_PROBLEMS];
    logic [119:0]     want_params [MAX_PROBLEMS];
    logic             want_degenerate [MAX_PROBLEMS];
    int               problems;

    task automatic load_vectors(input string path);
        int fd;
        int got;
        logic [55:0] sum;
        logic [19:0] field;
        logic [3:0]  flag;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        problems = 0;
        while (!$feof(fd) && problems < MAX_PROBLEMS) begin
            got = $fscanf(fd, "%h", sum);
            if (got != 1) break;
            sums[problems][55:0] = sum;
            for (int k = 1; k < 27; k++) begin
                got = $fscanf(fd, "%h", sum);
                sums[problems][k * 56 +: 56] = sum;
            end
            for (int n = 0; n < 6; n++) begin
                got = $fscanf(fd, "%h", field);
                want_params[problems][n * 20 +: 20] = field;
            end
            got = $fscanf(fd, "%h", flag);
            want_degenerate[problems] = flag[0];
            problems++;
        end
        $fclose(fd);
    endtask

    // Run state
    string mode;
    int    seed;
    int    burst;
    int    cycle = 0;
    int    next_problem = 0;
    int    checked = 0;
    int    failures = 0;
    int    latency_min = 1 << 30;
    int    latency_max = 0;
    int    take_max = 0;

    logic [SLOTS-1:0] slot_busy = '0;
    int               slot_problem [SLOTS];
    int               slot_start [SLOTS];
    int               slot_ready_at [SLOTS];
    logic [SLOTS-1:0] slot_queued = '0;
    int               round_robin = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Slots hand in snapshots through one register, as the accumulator keeps it
    always @(posedge clk) begin
        if (!rst) begin
            check_result();
            check_snapshot();
            queue_slots();
            load_snapshot();
        end
    end

    task automatic queue_slots();
        if (next_problem >= problems) return;
        case (mode)
            "single": begin
                if (slot_busy == '0 && slot_queued == '0 && cycle >= slot_ready_at[0]) begin
                    slot_queued[round_robin] = 1'b1;
                    round_robin = (round_robin + 1) % SLOTS;
                end
            end
            "burst": begin
                if (slot_busy == '0 && slot_queued == '0) begin
                    for (int s = 0; s < burst && s < SLOTS; s++) slot_queued[s] = 1'b1;
                end
            end
            default: begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (!slot_busy[s] && !slot_queued[s] && cycle >= slot_ready_at[s]) begin
                        slot_queued[s] = 1'b1;
                    end
                end
            end
        endcase
    endtask

    task automatic load_snapshot();
        if (snap_valid) return;
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_queued[s] && next_problem < problems) begin
                snap_valid <= 1'b1;
                snap_slot <= 2'(s);
                snap_sums <= sums[next_problem];
                slot_queued[s] = 1'b0;
                slot_busy[s] = 1'b1;
                slot_problem[s] = next_problem;
                slot_start[s] = cycle + 1;
                next_problem++;
                break;
            end
        end
    endtask

    task automatic check_snapshot();
        int waited;
        if (snap_take && !snap_valid) begin
            $display("FAIL snap_take without a snapshot");
            failures++;
        end
        if (!snap_valid) return;
        waited = cycle - slot_start[snap_slot];
        if (snap_take) begin
            if (waited > take_max) take_max = waited;
            snap_valid <= 1'b0;
        end else if (waited == TAKE_LIMIT) begin
            $display("FAIL snapshot of slot %0d not taken within %0d cycles", snap_slot,
                     TAKE_LIMIT);
            failures++;
        end
    endtask

    task automatic check_result();
        int s;
        int id;
        int latency;
        if (!res_valid) return;
        s = int'(res_slot);
        if (s >= SLOTS || !slot_busy[s]) begin
            $display("FAIL result for slot %0d, which has no problem", s);
            failures++;
            return;
        end
        id = slot_problem[s];
        latency = cycle - slot_start[s];
        if (res_params !== want_params[id] || res_degenerate !== want_degenerate[id]) begin
            if (failures < 20) begin
                $display("MISMATCH problem %0d slot %0d: got %030h %0b want %030h %0b", id, s,
                         res_params, res_degenerate, want_params[id], want_degenerate[id]);
            end
            failures++;
        end
        if (latency > LATENCY_LIMIT) begin
            $display("FAIL problem %0d took %0d cycles", id, latency);
            failures++;
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        slot_busy[s] = 1'b0;
        slot_ready_at[s] = cycle + (mode == "random" ? int'($urandom_range(0, 400)) : 0);
        if (mode == "single") slot_ready_at[0] = cycle + int'($urandom_range(0, 20));
        checked++;
        if (checked % 200 == 0) begin
            $display("solver: %0d of %0d problems checked", checked, problems);
        end
    endtask

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) path = "vectors.hex";
        if (!$value$plusargs("mode=%s", mode)) mode = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("burst=%d", burst)) burst = SLOTS;
        void'($urandom(seed));
        load_vectors(path);
        $display("solver: SLOTS=%0d mode %s, %0d problems from %s", SLOTS, mode, problems, path);
        if (mode == "burst") $display("solver: %0d problems at once", burst);
        for (int s = 0; s < SLOTS; s++) slot_ready_at[s] = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        fork
            wait (checked == problems);
            begin
                repeat (problems * 400 + 1000) @(posedge clk);
                $display("FAIL timeout after %0d of %0d problems", checked, problems);
                failures++;
            end
        join_any
        repeat (10) @(posedge clk);

        $display("solver: SLOTS=%0d mode %s latency %0d to %0d cycles, snapshot taken after %0d",
                 SLOTS, mode, latency_min, latency_max, take_max);
        $display("solver: SLOTS=%0d mode %s, %0d checked, %0d failures", SLOTS, mode, checked,
                 failures);
        if (failures != 0 || checked != problems) begin
            $display("SOLVER FAIL");
        end else begin
            $display("SOLVER PASS");
        end
        $finish;
    end

endmodule
