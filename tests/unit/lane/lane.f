../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_lane_register.sv
../../../rtl/mfit_lane.sv
../../../rtl/mfit_weight_table.sv
../../../rtl/mfit_acc_register.sv
../../../rtl/mfit_accumulator.sv
tb_lane.sv
