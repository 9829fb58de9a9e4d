../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_sequencer.sv
tb_latency.sv
