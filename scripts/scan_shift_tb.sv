// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    // CHAINS, LONGEST and LENGTH, made from the chain record
    `include "scan_chains.svh"

    localparam int EXTRA = 256;
    localparam int REPORTED = 8;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         vec_ready;
    logic         par_valid;
    logic [127:0] par_data;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    mfit dut (
        .clk      (clk),
        .rst_n    (1'b0),
        .vec_valid(1'b0),
        .vec_data (64'd0),
        .vec_ready(vec_ready),
        .par_valid(par_valid),
        .par_data (par_data),
        .par_ready(1'b0),
        .reg_clk  (reg_clk),
        .reg_rst_n(1'b0),
        .reg_req  (1'b0),
        .reg_write(1'b0),
        .reg_addr (12'd0),
        .reg_wdata(32'd0),
        .reg_ack  (reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // The state of every chain, scan input end first
    logic chain_state [CHAINS][LONGEST];
    `include "scan_taps.svh"
    `include "scan_srams.svh"

    string       flop_names [CHAINS][$];
    bit          shifted [CHAINS][$];
    int unsigned random_state [CHAINS];
    int          checked [CHAINS];
    int          wrong [CHAINS];
    int          order_wrong [CHAINS];

    // Draw the next pattern bit of a chain from its own xorshift generator
    function automatic bit next_bit(int chain);
        int unsigned value = random_state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state[chain] = value;
        return value[31];
    endfunction

    // Each scan flop stores its scan input inverted, so the flop at an odd
    // position holds the complement of the bit shifted in
    function automatic logic expected(int chain, int edge_count, int position);
        return shifted[chain][edge_count - position] ^ position[0];
    endfunction

    // Compare the scan outputs after a rising edge
    task automatic check_outputs(int edge_count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic want;
            if (edge_count < LENGTH[chain]) continue;
            want = expected(chain, edge_count, LENGTH[chain]);
            checked[chain]++;
            if (scan_out[chain] !== want) begin
                wrong[chain]++;
                if (wrong[chain] <= REPORTED) begin
                    $display("ERROR chain %0d, edge %0d: scan_out is %b, expected %b",
                             chain, edge_count, scan_out[chain], want);
                end
            end
        end
    endtask

    // Compare every flop with its place in the chain order
    task automatic check_order(int edge_count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 1; position <= LENGTH[chain]; position++) begin
                logic want = expected(chain, edge_count, position);
                if (chain_state[chain][position - 1] !== want) begin
                    order_wrong[chain]++;
                    if (order_wrong[chain] <= REPORTED) begin
                        $display("ERROR chain %0d, flop %0d (%s): QN is %b, expected %b",
                                 chain, position, flop_names[chain][position - 1],
                                 chain_state[chain][position - 1], want);
                    end
                end
            end
        end
    endtask

    // Read the flop names of every chain from the chain record
    task automatic read_chains(string path);
        int    file;
        int    chain = -1;
        string line;
        string name;
        int    number;
        int    length;
        string clock;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN FAIL: can't open the chain record %s", path);
            $fatal(1, "no chain record");
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#") continue;
            if ($sscanf(line, "chain %d %s %d", number, clock, length) == 3) begin
                chain = number;
            end else if (chain >= 0 && chain < CHAINS && $sscanf(line, " %s", name) == 1) begin
                flop_names[chain].push_back(name);
            end
        end
        $fclose(file);
        for (int index = 0; index < CHAINS; index++) begin
            if (flop_names[index].size() != LENGTH[index]) begin
                $display("SCAN FAIL: chain %0d has %0d flops in %s and %0d in the testbench",
                         index, flop_names[index].size(), path, LENGTH[index]);
                $fatal(1, "chain record and testbench disagree");
            end
        end
    endtask

    initial begin
        automatic int    seed = 1;
        automatic int    edges;
        automatic int    failed_chains = 0;
        automatic int    failed_srams = 0;
        automatic string chain_file;

        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL: no +chains=FILE given");
            $fatal(1, "no chain record");
        end
        read_chains(chain_file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            random_state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (chain + 1);
        end
        edges = LONGEST + EXTRA;
        $display("scan shift: %0d chains, longest %0d flops, %0d edges with scan_en high, seed %0d",
                 CHAINS, LONGEST, edges, seed);

        // Shift with both clocks at 10 ns, inputs set half a period ahead of each rising edge
        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic bit value = next_bit(chain);
                shifted[chain].push_back(value);
                scan_in[chain] = value;
            end
            #5.0;
            clk = 1'b1;
            reg_clk = 1'b1;
            #1.0;
            check_outputs(edge_count);
            #4.0;
            clk = 1'b0;
            reg_clk = 1'b0;
            if (edge_count % 250 == 0 || edge_count == edges) begin
                automatic int total_checked = 0;
                automatic int total_wrong = 0;
                for (int chain = 0; chain < CHAINS; chain++) begin
                    total_checked += checked[chain];
                    total_wrong += wrong[chain];
                end
                $display("scan shift: edge %0d of %0d, %0d output bits checked, %0d wrong",
                         edge_count, edges, total_checked, total_wrong);
            end
        end

        // Hold the clocks and read every flop
        check_order(edges);

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: %4d flops, %4d output bits checked, %0d wrong, %0d flops out of order",
                     chain, LENGTH[chain], checked[chain], wrong[chain], order_wrong[chain]);
            if (wrong[chain] != 0 || order_wrong[chain] != 0 || checked[chain] < EXTRA) begin
                failed_chains++;
            end
        end
        // Check that scan_en clocked every SRAM on every shift edge
        for (int sram = 0; sram < SRAMS; sram++) begin
            $display("sram %s: %0d clock edges in %0d shift edges", SRAM_NAME[sram], sram_edges[sram], edges);
            if (sram_edges[sram] != edges) begin
                $display("ERROR: sram %s took %0d clock edges in %0d shift edges", SRAM_NAME[sram], sram_edges[sram],
                         edges);
                failed_srams++;
            end
        end
        if (failed_chains == 0 && failed_srams == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of %0d chains, %0d of %0d SRAMs", failed_chains, CHAINS, failed_srams, SRAMS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
