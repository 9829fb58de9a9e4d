// Parameter store stand-in

module stub_param_store (
    input  logic         clk,
    input  logic         rst,
    input  int           ready_percent,
    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic         wr_bank,
    input  logic [7:0]   wr_row,
    input  logic [127:0] wr_data,
    input  logic         pr_valid,
    output logic         pr_ready,
    input  logic         pr_bank,
    input  logic [7:0]   pr_row,
    output logic         pr_rvalid,
    output logic [127:0] pr_rdata
);

    logic [127:0] memory [2][256];

    // Fill both banks with noise, fallback flags included
    initial begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int row = 0; row < 256; row++) begin
                memory[bank][row] = {$urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // Grant at random
    always @(posedge clk) begin
        wr_ready <= int'($urandom_range(99)) < ready_percent;
        pr_ready <= int'($urandom_range(99)) < ready_percent;
    end

    always @(posedge clk) begin
        if (rst) begin
            pr_rvalid <= 1'b0;
        end else begin
            pr_rvalid <= pr_valid && pr_ready;
            if (pr_valid && pr_ready) begin
                pr_rdata <= memory[pr_bank][pr_row];
            end else begin
                pr_rdata <= {$urandom, $urandom, $urandom, $urandom};
            end
            if (wr_valid && wr_ready) begin
                memory[wr_bank][wr_row] <= wr_data;
            end
        end
    end

endmodule
