# MFIT functional mode, 1.25 GHz grade

# Units are ps and fF.

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Vector link
set vector_inputs [get_ports {vec_valid vec_data[*]}]
set_input_delay {*}$core_edge -max 405 $vector_inputs
set_input_delay {*}$core_edge -min 0 $vector_inputs
set_output_delay {*}$core_edge -max 405 [get_ports vec_ready]
set_output_delay {*}$core_edge -min 0 [get_ports vec_ready]

# Parameter link
set parameter_outputs [get_ports {par_valid par_data[*]}]
set_input_delay {*}$core_edge -max 360 [get_ports par_ready]
set_input_delay {*}$core_edge -min 0 [get_ports par_ready]
set_output_delay {*}$core_edge -max 360 $parameter_outputs
set_output_delay {*}$core_edge -min 0 $parameter_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan ports, chain 15 on reg_clk and the rest on clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 400 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$register_edge -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$core_edge -max 400 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$register_edge -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous and reaches only the first flop of a two-flop
# synchronizer. Bound the path to one core period, half of it outside.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because the synchronizer takes any arrival time.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise reaches only the first flops of two-flop synchronizers,
# one on reg_clk and one on clk. Bound it to one register-port period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on reg_rst_n, for the same reason as rst_n.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port handshake
# Collect the data pins of the core register block and of the register port.
# Names differ only in the separator between the flat netlist and synthesis,
# which keeps the units as modules.
set core_register_block {}
set register_port_block {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match u_regs?* $name]} {
        lappend core_register_block $pin
    } elseif {[string match u_reg_port?* $name]} {
        lappend register_port_block $pin
    }
}

# reg_clk to clk: xfer_req enters a two-flop synchronizer, and the write flag,
# address and write data are held from before the request rises until done
# returns. Bound every path into the core register block to one core period,
# which keeps the held words ahead of the synchronized request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_register_block
# No hold check into the core register block, because nothing there samples
# the held words while they change.
set_false_path -hold -from [get_clocks reg_clk] -to $core_register_block
# clk to reg_clk: xfer_done enters a two-flop synchronizer, and the read data
# is held from before done rises until the request falls. Bound every path
# into the register port to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $register_port_block
# No hold check into the register port, because the read data is sampled only
# after the synchronized done, long after it settled.
set_false_path -hold -from [get_clocks clk] -to $register_port_block
