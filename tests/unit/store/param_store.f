../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../tb/macros/fakeram_256x128.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_sram_256x128.sv
../../../rtl/mfit_param_store.sv
tb_param_store.sv
