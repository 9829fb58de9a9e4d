# Interpolator and register units on their own

# Units are ps and fF.

# Clock, the core clock or the register-port clock
if {[llength [get_ports -quiet reg_clk]] > 0} {
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set unit_clock reg_clk
} else {
    create_clock -name clk -period 900 [get_ports clk]
    set unit_clock clk
}
set_clock_uncertainty -setup 27 [get_clocks $unit_clock]
set_clock_uncertainty -hold 10 [get_clocks $unit_clock]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Inputs come from flops of the neighbouring units
set_input_delay -clock $unit_clock 100 [all_inputs]
set_output_delay -clock $unit_clock 100 [all_outputs]
set_load 5 [all_outputs]

# Read data comes from a store macro through its bank select
if {[llength [get_ports -quiet {rd_rdata* ps_rd_rdata*}]] > 0} {
    set_input_delay -clock clk 400 [get_ports -quiet {rd_rdata* ps_rd_rdata*}]
}

# The parameter link keeps the budgets of the block's pins
if {[llength [get_ports -quiet par_ready]] > 0} {
    set_input_delay -clock clk 360 [get_ports par_ready]
    set_output_delay -clock clk 360 [get_ports {par_valid par_data*}]
}

# The register port keeps its 2 ns each way
if {[llength [get_ports -quiet reg_req]] > 0} {
    set_input_delay -clock reg_clk 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_output_delay -clock reg_clk 2000 [get_ports {reg_ack reg_rdata*}]
}
