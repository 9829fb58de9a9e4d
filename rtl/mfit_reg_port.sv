// Register port handshake

module mfit_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        xfer_req,
    output logic        xfer_write,
    output logic [11:0] xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_done,
    input  logic [31:0] xfer_rdata
);

    // Keep the done synchronizer out of reset, so that it follows the core
    // while the register side is held and the wait after a register reset
    // sees the real done
    logic done_sync;

    mfit_sync u_done_sync (
        .clk     (reg_clk),
        .rst     (1'b0),
        .async_in(xfer_done),
        .sync_out(done_sync)
    );

    // Sequence the handshake
    logic idle_q;
    logic capture_q;
    logic request_q;
    logic ack_q;
    logic closing_q;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            idle_q    <= 1'b0;
            capture_q <= 1'b0;
            request_q <= 1'b0;
            ack_q     <= 1'b0;
            closing_q <= 1'b1;
        end else begin
            capture_q <= idle_q & reg_req;
            if (idle_q & reg_req) begin
                idle_q <= 1'b0;
            end

            if (capture_q) begin
                request_q <= 1'b1;
            end

            // Drop the request as soon as done is seen, so that a core reset
            // after the acknowledge never finds it open and repeats the access
            if (request_q & ~ack_q & done_sync) begin
                ack_q     <= 1'b1;
                request_q <= 1'b0;
            end

            if (ack_q & ~reg_req) begin
                ack_q     <= 1'b0;
                closing_q <= 1'b1;
            end

            if (closing_q & ~done_sync) begin
                closing_q <= 1'b0;
                idle_q    <= 1'b1;
            end
        end
    end

    assign xfer_req = request_q;
    assign reg_ack  = ack_q & ~reg_rst;

    // Hold the request fields
    logic hold_gated_clk;

    mfit_clock_gate u_hold_gate (
        .clk        (reg_clk),
        .enable     (capture_q),
        .test_enable(scan_en),
        .gated_clk  (hold_gated_clk)
    );

    always_ff @(posedge hold_gated_clk) begin
        xfer_write <= reg_write;
        xfer_addr  <= reg_addr;
        xfer_wdata <= reg_wdata;
    end

    // Take the read data while the core holds it behind done
    logic rdata_gated_clk;

    mfit_clock_gate u_rdata_gate (
        .clk        (reg_clk),
        .enable     ((request_q & ~ack_q & done_sync) | reg_rst),
        .test_enable(scan_en),
        .gated_clk  (rdata_gated_clk)
    );

    always_ff @(posedge rdata_gated_clk) begin
        reg_rdata <= reg_rst ? 32'd0 : xfer_rdata;
    end

endmodule
