// Parameter store

module mfit_param_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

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
    output logic [127:0] pr_rdata,

    input  logic         ir_valid,
    output logic         ir_ready,
    input  logic         ir_bank,
    input  logic [7:0]   ir_row,
    output logic         ir_rvalid,
    output logic [127:0] ir_rdata,

    input  logic         rr_valid,
    output logic         rr_ready,
    input  logic         rr_bank,
    input  logic [7:0]   rr_row,
    output logic         rr_rvalid,
    output logic [127:0] rr_rdata
);

    logic [1:0]   wr_request;
    logic [1:0]   pr_request;
    logic [1:0]   ir_request;
    logic [1:0]   rr_request;
    logic [1:0]   wr_grant;
    logic [1:0]   pr_grant;
    logic [1:0]   ir_grant;
    logic [1:0]   rr_grant;
    logic [1:0]   bank_enable;
    logic [7:0]   bank_address [2];
    logic [127:0] bank_rdata [2];

    // Sort the requests by bank
    assign wr_request = wr_valid ? (wr_bank ? 2'b10 : 2'b01) : 2'b00;
    assign pr_request = pr_valid ? (pr_bank ? 2'b10 : 2'b01) : 2'b00;
    assign ir_request = ir_valid ? (ir_bank ? 2'b10 : 2'b01) : 2'b00;
    assign rr_request = rr_valid ? (rr_bank ? 2'b10 : 2'b01) : 2'b00;

    // Grant each bank by fixed priority (write, prior, interpolator, register)
    assign wr_grant = wr_request;
    assign pr_grant = pr_request & ~wr_request;
    assign ir_grant = ir_request & ~wr_request & ~pr_request;
    assign rr_grant = rr_request & ~wr_request & ~pr_request & ~ir_request;

    assign wr_ready = 1'b1;
    assign pr_ready = ~(wr_valid & (wr_bank == pr_bank));
    assign ir_ready = ~(wr_valid & (wr_bank == ir_bank)) & ~(pr_valid & (pr_bank == ir_bank));
    assign rr_ready = ~(wr_valid & (wr_bank == rr_bank)) & ~(pr_valid & (pr_bank == rr_bank))
                    & ~(ir_valid & (ir_bank == rr_bank));

    // Drive the macros, each clocked only in the cycles that read or write
    // it. The gate takes the same enable as the macro, so a stopped clock
    // drops only edges that the macro would ignore, and its read data holds.
    logic [1:0] bank_clk;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_enable[bank] = wr_grant[bank] | pr_grant[bank] | ir_grant[bank] | rr_grant[bank];

        always_comb begin
            if (wr_grant[bank]) begin
                bank_address[bank] = wr_row;
            end else if (pr_grant[bank]) begin
                bank_address[bank] = pr_row;
            end else if (ir_grant[bank]) begin
                bank_address[bank] = ir_row;
            end else begin
                bank_address[bank] = rr_row;
            end
        end

        mfit_clock_gate u_sram_gate (
            .clk        (clk),
            .enable     (bank_enable[bank]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[bank])
        );

        mfit_sram_256x128 u_sram (
            .clk         (bank_clk[bank]),
            .chip_enable (bank_enable[bank]),
            .write_enable(wr_grant[bank]),
            .address     (bank_address[bank]),
            .write_data  (wr_data),
            .read_data   (bank_rdata[bank])
        );
    end

    // Return read data through a registered bank select
    logic pr_bank_q;
    logic ir_bank_q;
    logic rr_bank_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            pr_rvalid <= 1'b0;
            ir_rvalid <= 1'b0;
            rr_rvalid <= 1'b0;
        end else begin
            pr_rvalid <= |pr_grant;
            ir_rvalid <= |ir_grant;
            rr_rvalid <= |rr_grant;
        end
    end

    always_ff @(posedge clk) begin
        pr_bank_q <= pr_bank;
        ir_bank_q <= ir_bank;
        rr_bank_q <= rr_bank;
    end

    assign pr_rdata = pr_bank_q ? bank_rdata[1] : bank_rdata[0];
    assign ir_rdata = ir_bank_q ? bank_rdata[1] : bank_rdata[0];
    assign rr_rdata = rr_bank_q ? bank_rdata[1] : bank_rdata[0];

endmodule
