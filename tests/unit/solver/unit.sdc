# Solver on its own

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

# The snapshot comes from the accumulator's flops, and the results go to
# the sequencer's.
set_input_delay -clock clk 100 [all_inputs]
set_output_delay -clock clk 100 [all_outputs]
set_load 5 [all_outputs]
