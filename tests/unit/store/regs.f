../../../rtl/mfit_regs.sv
../../../rtl/mfit_reg_port.sv
../../../rtl/mfit_param_store.sv
../../../rtl/mfit_reset_sync.sv
../../../rtl/mfit_sync.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_sram_256x128.sv
../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../tb/macros/fakeram_256x128.sv
tb_regs.sv
