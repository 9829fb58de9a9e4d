# libraries: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib -corner slow, fakeram_256x64.lib -corner slow, fakeram_256x128.lib -corner slow, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib -corner fast, fakeram_256x64.lib -corner fast, fakeram_256x128.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design mfit
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 27.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name reg_clk -period 10000.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 27.0000 reg_clk
set_clock_uncertainty -hold 10.0000 reg_clk
set_propagated_clock [get_clocks {reg_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_ready}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_ready}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_req}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_write}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_write}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[0]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[10]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[11]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[12]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[13]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[14]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[15]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[16]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[17]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[18]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[19]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[1]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[20]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[21]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[22]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[23]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[24]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[25]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[26]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[27]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[28]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[29]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[2]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[30]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[31]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[32]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[33]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[34]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[35]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[36]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[37]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[38]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[39]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[3]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[40]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[41]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[42]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[43]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[44]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[45]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[46]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[47]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[48]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[49]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[4]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[50]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[51]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[52]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[53]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[54]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[55]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[56]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[57]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[58]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[59]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[5]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[60]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[61]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[62]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[63]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[6]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[7]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[8]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[9]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_valid}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[0]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[100]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[101]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[102]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[103]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[104]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[105]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[106]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[107]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[108]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[109]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[10]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[110]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[111]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[112]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[113]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[114]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[115]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[116]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[117]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[118]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[119]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[11]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[120]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[121]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[122]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[123]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[124]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[125]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[126]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[127]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[12]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[13]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[14]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[15]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[16]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[17]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[18]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[19]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[1]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[20]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[21]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[22]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[23]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[24]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[25]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[26]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[27]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[28]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[29]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[2]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[30]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[31]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[32]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[33]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[34]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[35]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[36]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[37]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[38]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[39]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[3]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[40]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[41]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[42]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[43]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[44]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[45]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[46]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[47]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[48]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[49]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[4]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[50]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[51]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[52]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[53]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[54]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[55]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[56]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[57]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[58]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[59]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[5]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[60]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[61]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[62]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[63]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[64]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[65]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[66]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[67]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[68]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[69]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[6]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[70]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[71]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[72]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[73]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[74]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[75]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[76]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[77]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[78]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[79]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[7]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[80]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[81]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[82]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[83]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[84]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[85]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[86]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[87]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[88]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[89]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[8]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[90]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[91]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[92]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[93]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[94]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[95]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[96]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[97]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[98]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[99]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[9]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_valid}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {par_valid}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_ack}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_ack}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 3000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_ready}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_accumulator.sums[515]$_DFF_P_/CLK}] [get_ports {vec_ready}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/D}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/SE}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/SI}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.u_done_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_reg_port.u_done_sync.stage2$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/SI}]] 900.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {reg_clk}]\
    -to [list [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/SI}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.u_req_sync.stage1$_SDFF_PP0_/D}]\
           [get_pins {u_regs.u_req_sync.stage2$_SDFF_PP0_/D}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/SI}]] 900.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]] 10000.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.ack_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.capture_q$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/D}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/SE}]\
           [get_pins {u_reg_port.closing_q$_SDFFE_PP1P_/SI}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.idle_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[16]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[17]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[18]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[19]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[20]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[21]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[22]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[23]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[24]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[25]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[26]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[27]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[28]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[29]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[30]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[31]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/D}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_reg_port.reg_rdata[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_reg_port.request_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_reg_port.u_done_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_reg_port.u_done_sync.stage2$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[0]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[10]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[11]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[1]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[2]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[3]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[4]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[5]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[6]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[7]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[8]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_addr[9]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[0]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[10]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[11]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[12]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[13]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[14]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[15]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[16]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[17]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[18]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[19]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[1]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[20]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[21]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[22]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[23]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[24]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[25]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[26]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[27]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[28]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[29]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[2]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[30]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[31]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[3]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[4]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[5]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[6]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[7]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[8]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_wdata[9]$_DFF_P_/SI}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/D}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/SE}]\
           [get_pins {u_reg_port.xfer_write$_DFF_P_/SI}]]
set_false_path -hold\
    -from [get_clocks {reg_clk}]\
    -to [list [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.abandoned_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.access_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[0]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[10]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[11]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[1]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[2]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[3]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[4]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[5]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[6]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[7]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[8]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_addr_q[9]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[0]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[10]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[11]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[12]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[13]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[14]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[15]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[16]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[17]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[18]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[19]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[1]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[20]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[21]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[22]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[23]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[24]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[25]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[26]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[27]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[28]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[29]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[2]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[30]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[31]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[3]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[4]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[5]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[6]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[7]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[8]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_wdata_q[9]$_DFF_P_/SI}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/D}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/SE}]\
           [get_pins {u_regs.cmd_write_q$_DFF_P_/SI}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.ctrl_enable_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.done_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.error_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[0].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[0].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[0].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[1].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[1].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[1].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[2].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[2].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[2].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[3].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[3].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[3].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[4].count_enable_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[8]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.g_counter[4].count_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/D}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.g_counter[4].count_zero_q$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[8]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.latency_max_q[9]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.param_wait_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.pending_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.read_valid_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_cols_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_cols_q[8]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_passes_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_passes_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_passes_q[2]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_prior_q$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_rows_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_rows_q[6]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_rows_q[7]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.stg_write_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[0]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[10]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[11]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[12]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[13]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[14]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[15]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[1]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[2]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[3]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[4]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[5]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[6]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[7]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[8]$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.stg_wscale_q[9]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.table_write_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.u_req_sync.stage1$_SDFF_PP0_/D}]\
           [get_pins {u_regs.u_req_sync.stage2$_SDFF_PP0_/D}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/D}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/SE}]\
           [get_pins {u_regs.waiting_q$_SDFFE_PP1P_/SI}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_cols_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_cols_q[8]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_passes_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_passes_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_passes_q[2]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_prior_q$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_rows_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_rows_q[6]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_rows_q[7]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[0]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[10]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[11]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[12]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[13]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[14]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[15]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[1]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[2]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[3]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[4]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[5]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[6]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[7]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/D}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[8]$_SDFF_PP1_/SI}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/D}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_regs.wrk_wscale_q[9]$_SDFF_PP0_/SI}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[0]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[10]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[11]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[12]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[13]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[14]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[15]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[16]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[17]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[18]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[19]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[1]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[20]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[21]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[22]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[23]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[24]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[25]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[26]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[27]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[28]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[29]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[2]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[30]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_regs.xfer_rdata[31]$_SDFFE_PP0P_/SI}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[3]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[4]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[5]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[6]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[7]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[8]$_DFFE_PP_/SI}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/D}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/SE}]\
           [get_pins {u_regs.xfer_rdata[9]$_DFFE_PP_/SI}]]
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {par_valid}]
set_load -pin_load 10.0000 [get_ports {reg_ack}]
set_load -pin_load 10.0000 [get_ports {vec_ready}]
set_load -pin_load 10.0000 [get_ports {par_data[127]}]
set_load -pin_load 10.0000 [get_ports {par_data[126]}]
set_load -pin_load 10.0000 [get_ports {par_data[125]}]
set_load -pin_load 10.0000 [get_ports {par_data[124]}]
set_load -pin_load 10.0000 [get_ports {par_data[123]}]
set_load -pin_load 10.0000 [get_ports {par_data[122]}]
set_load -pin_load 10.0000 [get_ports {par_data[121]}]
set_load -pin_load 10.0000 [get_ports {par_data[120]}]
set_load -pin_load 10.0000 [get_ports {par_data[119]}]
set_load -pin_load 10.0000 [get_ports {par_data[118]}]
set_load -pin_load 10.0000 [get_ports {par_data[117]}]
set_load -pin_load 10.0000 [get_ports {par_data[116]}]
set_load -pin_load 10.0000 [get_ports {par_data[115]}]
set_load -pin_load 10.0000 [get_ports {par_data[114]}]
set_load -pin_load 10.0000 [get_ports {par_data[113]}]
set_load -pin_load 10.0000 [get_ports {par_data[112]}]
set_load -pin_load 10.0000 [get_ports {par_data[111]}]
set_load -pin_load 10.0000 [get_ports {par_data[110]}]
set_load -pin_load 10.0000 [get_ports {par_data[109]}]
set_load -pin_load 10.0000 [get_ports {par_data[108]}]
set_load -pin_load 10.0000 [get_ports {par_data[107]}]
set_load -pin_load 10.0000 [get_ports {par_data[106]}]
set_load -pin_load 10.0000 [get_ports {par_data[105]}]
set_load -pin_load 10.0000 [get_ports {par_data[104]}]
set_load -pin_load 10.0000 [get_ports {par_data[103]}]
set_load -pin_load 10.0000 [get_ports {par_data[102]}]
set_load -pin_load 10.0000 [get_ports {par_data[101]}]
set_load -pin_load 10.0000 [get_ports {par_data[100]}]
set_load -pin_load 10.0000 [get_ports {par_data[99]}]
set_load -pin_load 10.0000 [get_ports {par_data[98]}]
set_load -pin_load 10.0000 [get_ports {par_data[97]}]
set_load -pin_load 10.0000 [get_ports {par_data[96]}]
set_load -pin_load 10.0000 [get_ports {par_data[95]}]
set_load -pin_load 10.0000 [get_ports {par_data[94]}]
set_load -pin_load 10.0000 [get_ports {par_data[93]}]
set_load -pin_load 10.0000 [get_ports {par_data[92]}]
set_load -pin_load 10.0000 [get_ports {par_data[91]}]
set_load -pin_load 10.0000 [get_ports {par_data[90]}]
set_load -pin_load 10.0000 [get_ports {par_data[89]}]
set_load -pin_load 10.0000 [get_ports {par_data[88]}]
set_load -pin_load 10.0000 [get_ports {par_data[87]}]
set_load -pin_load 10.0000 [get_ports {par_data[86]}]
set_load -pin_load 10.0000 [get_ports {par_data[85]}]
set_load -pin_load 10.0000 [get_ports {par_data[84]}]
set_load -pin_load 10.0000 [get_ports {par_data[83]}]
set_load -pin_load 10.0000 [get_ports {par_data[82]}]
set_load -pin_load 10.0000 [get_ports {par_data[81]}]
set_load -pin_load 10.0000 [get_ports {par_data[80]}]
set_load -pin_load 10.0000 [get_ports {par_data[79]}]
set_load -pin_load 10.0000 [get_ports {par_data[78]}]
set_load -pin_load 10.0000 [get_ports {par_data[77]}]
set_load -pin_load 10.0000 [get_ports {par_data[76]}]
set_load -pin_load 10.0000 [get_ports {par_data[75]}]
set_load -pin_load 10.0000 [get_ports {par_data[74]}]
set_load -pin_load 10.0000 [get_ports {par_data[73]}]
set_load -pin_load 10.0000 [get_ports {par_data[72]}]
set_load -pin_load 10.0000 [get_ports {par_data[71]}]
set_load -pin_load 10.0000 [get_ports {par_data[70]}]
set_load -pin_load 10.0000 [get_ports {par_data[69]}]
set_load -pin_load 10.0000 [get_ports {par_data[68]}]
set_load -pin_load 10.0000 [get_ports {par_data[67]}]
set_load -pin_load 10.0000 [get_ports {par_data[66]}]
set_load -pin_load 10.0000 [get_ports {par_data[65]}]
set_load -pin_load 10.0000 [get_ports {par_data[64]}]
set_load -pin_load 10.0000 [get_ports {par_data[63]}]
set_load -pin_load 10.0000 [get_ports {par_data[62]}]
set_load -pin_load 10.0000 [get_ports {par_data[61]}]
set_load -pin_load 10.0000 [get_ports {par_data[60]}]
set_load -pin_load 10.0000 [get_ports {par_data[59]}]
set_load -pin_load 10.0000 [get_ports {par_data[58]}]
set_load -pin_load 10.0000 [get_ports {par_data[57]}]
set_load -pin_load 10.0000 [get_ports {par_data[56]}]
set_load -pin_load 10.0000 [get_ports {par_data[55]}]
set_load -pin_load 10.0000 [get_ports {par_data[54]}]
set_load -pin_load 10.0000 [get_ports {par_data[53]}]
set_load -pin_load 10.0000 [get_ports {par_data[52]}]
set_load -pin_load 10.0000 [get_ports {par_data[51]}]
set_load -pin_load 10.0000 [get_ports {par_data[50]}]
set_load -pin_load 10.0000 [get_ports {par_data[49]}]
set_load -pin_load 10.0000 [get_ports {par_data[48]}]
set_load -pin_load 10.0000 [get_ports {par_data[47]}]
set_load -pin_load 10.0000 [get_ports {par_data[46]}]
set_load -pin_load 10.0000 [get_ports {par_data[45]}]
set_load -pin_load 10.0000 [get_ports {par_data[44]}]
set_load -pin_load 10.0000 [get_ports {par_data[43]}]
set_load -pin_load 10.0000 [get_ports {par_data[42]}]
set_load -pin_load 10.0000 [get_ports {par_data[41]}]
set_load -pin_load 10.0000 [get_ports {par_data[40]}]
set_load -pin_load 10.0000 [get_ports {par_data[39]}]
set_load -pin_load 10.0000 [get_ports {par_data[38]}]
set_load -pin_load 10.0000 [get_ports {par_data[37]}]
set_load -pin_load 10.0000 [get_ports {par_data[36]}]
set_load -pin_load 10.0000 [get_ports {par_data[35]}]
set_load -pin_load 10.0000 [get_ports {par_data[34]}]
set_load -pin_load 10.0000 [get_ports {par_data[33]}]
set_load -pin_load 10.0000 [get_ports {par_data[32]}]
set_load -pin_load 10.0000 [get_ports {par_data[31]}]
set_load -pin_load 10.0000 [get_ports {par_data[30]}]
set_load -pin_load 10.0000 [get_ports {par_data[29]}]
set_load -pin_load 10.0000 [get_ports {par_data[28]}]
set_load -pin_load 10.0000 [get_ports {par_data[27]}]
set_load -pin_load 10.0000 [get_ports {par_data[26]}]
set_load -pin_load 10.0000 [get_ports {par_data[25]}]
set_load -pin_load 10.0000 [get_ports {par_data[24]}]
set_load -pin_load 10.0000 [get_ports {par_data[23]}]
set_load -pin_load 10.0000 [get_ports {par_data[22]}]
set_load -pin_load 10.0000 [get_ports {par_data[21]}]
set_load -pin_load 10.0000 [get_ports {par_data[20]}]
set_load -pin_load 10.0000 [get_ports {par_data[19]}]
set_load -pin_load 10.0000 [get_ports {par_data[18]}]
set_load -pin_load 10.0000 [get_ports {par_data[17]}]
set_load -pin_load 10.0000 [get_ports {par_data[16]}]
set_load -pin_load 10.0000 [get_ports {par_data[15]}]
set_load -pin_load 10.0000 [get_ports {par_data[14]}]
set_load -pin_load 10.0000 [get_ports {par_data[13]}]
set_load -pin_load 10.0000 [get_ports {par_data[12]}]
set_load -pin_load 10.0000 [get_ports {par_data[11]}]
set_load -pin_load 10.0000 [get_ports {par_data[10]}]
set_load -pin_load 10.0000 [get_ports {par_data[9]}]
set_load -pin_load 10.0000 [get_ports {par_data[8]}]
set_load -pin_load 10.0000 [get_ports {par_data[7]}]
set_load -pin_load 10.0000 [get_ports {par_data[6]}]
set_load -pin_load 10.0000 [get_ports {par_data[5]}]
set_load -pin_load 10.0000 [get_ports {par_data[4]}]
set_load -pin_load 10.0000 [get_ports {par_data[3]}]
set_load -pin_load 10.0000 [get_ports {par_data[2]}]
set_load -pin_load 10.0000 [get_ports {par_data[1]}]
set_load -pin_load 10.0000 [get_ports {par_data[0]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[31]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[30]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[29]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[28]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[27]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[26]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[25]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[24]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[23]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[22]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[21]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[20]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[19]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[18]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[17]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[16]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[15]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[14]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[13]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[12]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[11]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[10]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[9]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[8]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[7]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[6]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[5]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[4]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[3]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[2]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[1]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {par_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_req}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rst_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_write}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[63]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[62]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[61]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[60]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[59]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[58]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[57]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[56]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[55]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[54]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[53]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[52]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[51]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[50]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[49]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[48]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
