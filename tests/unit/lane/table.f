../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_lane_register.sv
../../../rtl/mfit_lane.sv
tb_lane_table.sv
