// SRAM access monitor

module sram_access_monitor;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int RING_BANKS  = 8;
    localparam int STORE_BANKS = 2;
    localparam int MACROS      = RING_BANKS + STORE_BANKS;
    localparam int WINDOWS     = 3;

    string  window_name [WINDOWS] = '{"full", "idle", "preview"};
    string  macro_name [MACROS];
    longint window_start [WINDOWS];
    longint window_end [WINDOWS];

    // Counts
    longint cycles [WINDOWS];
    longint reads [WINDOWS][MACROS];
    longint writes [WINDOWS][MACROS];
    longint clock_edges [WINDOWS][MACROS];

    // Macro pins
    logic [MACROS-1:0] chip_enable;
    logic [MACROS-1:0] write_enable;
    logic [MACROS-1:0] macro_clk;

    for (genvar bank = 0; bank < RING_BANKS; bank++) begin : g_ring
        assign chip_enable[bank]  = mfit_tb.dut.u_ring.g_bank[bank].u_sram.chip_enable;
        assign write_enable[bank] = mfit_tb.dut.u_ring.g_bank[bank].u_sram.write_enable;
        assign macro_clk[bank]    = mfit_tb.dut.u_ring.g_bank[bank].u_sram.clk;
    end

    for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_store
        assign chip_enable[RING_BANKS + bank]  = mfit_tb.dut.u_param_store.g_bank[bank].u_sram.chip_enable;
        assign write_enable[RING_BANKS + bank] = mfit_tb.dut.u_param_store.g_bank[bank].u_sram.write_enable;
        assign macro_clk[RING_BANKS + bank]    = mfit_tb.dut.u_param_store.g_bank[bank].u_sram.clk;
    end

    // Windows are half open, from the start edge up to the end edge
    function automatic bit in_window(int window);
        return $time >= window_start[window] && $time < window_end[window];
    endfunction

    // Read the window edges
    initial begin
        for (int bank = 0; bank < RING_BANKS; bank++) begin
            macro_name[bank] = $sformatf("u_ring.g_bank[%0d].u_sram", bank);
        end
        for (int bank = 0; bank < STORE_BANKS; bank++) begin
            macro_name[RING_BANKS + bank] = $sformatf("u_param_store.g_bank[%0d].u_sram", bank);
        end
        for (int window = 0; window < WINDOWS; window++) begin
            string start_name;
            string end_name;
            start_name = {"access_", window_name[window], "_start_ps=%d"};
            end_name   = {"access_", window_name[window], "_end_ps=%d"};
            if (!$value$plusargs(start_name, window_start[window]) ||
                !$value$plusargs(end_name, window_end[window])) begin
                $fatal(1, "sram_access_monitor: no edges for the %s window", window_name[window]);
            end
            if (window_end[window] <= window_start[window]) begin
                $fatal(1, "sram_access_monitor: the %s window ends at %0d ps, before its start at %0d ps",
                       window_name[window], window_end[window], window_start[window]);
            end
            cycles[window] = 0;
            for (int macro = 0; macro < MACROS; macro++) begin
                reads[window][macro] = 0;
                writes[window][macro] = 0;
                clock_edges[window][macro] = 0;
            end
            $display("sram_access_monitor: %s window from %0d to %0d ps", window_name[window],
                     window_start[window], window_end[window]);
        end
    end

    // Count enabled cycles on the free-running clock
    always @(posedge mfit_tb.dut.clk) begin
        for (int window = 0; window < WINDOWS; window++) begin
            if (in_window(window)) begin
                cycles[window]++;
                for (int macro = 0; macro < MACROS; macro++) begin
                    if (chip_enable[macro] === 1'b1) begin
                        if (write_enable[macro] === 1'b1) begin
                            writes[window][macro]++;
                        end else begin
                            reads[window][macro]++;
                        end
                    end
                end
            end
        end
    end

    // Count rising edges at each macro's clock pin
    for (genvar macro = 0; macro < MACROS; macro++) begin : g_edges
        always @(posedge macro_clk[macro]) begin
            for (int window = 0; window < WINDOWS; window++) begin
                if (in_window(window)) begin
                    clock_edges[window][macro]++;
                end
            end
        end
    end

    // Report
    final begin
        for (int window = 0; window < WINDOWS; window++) begin
            for (int macro = 0; macro < MACROS; macro++) begin
                $display("ACCESS %s %s %0d %0d %0d %0d", window_name[window], macro_name[macro],
                         reads[window][macro], writes[window][macro], clock_edges[window][macro], cycles[window]);
            end
        end
    end

endmodule
