# Lane and accumulator units on their own

# Units are ps and fF.

# Core clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Inputs come from flops of the neighbouring units
set_input_delay -clock clk 100 [all_inputs]
set_output_delay -clock clk 100 [all_outputs]
set_load 5 [all_outputs]

# The ring word arrives from the macro through the bank select. The table
# index leaves for the weight table's read mux, and the entries return from
# it in the same cycle.
if {[llength [get_ports -quiet tile*]] > 0} {
    set_input_delay -clock clk 400 [get_ports tile*]
    set_output_delay -clock clk 500 [get_ports table_index*]
    set_input_delay -clock clk 450 [get_ports table_data*]
}
