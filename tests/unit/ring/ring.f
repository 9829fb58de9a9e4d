../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../tb/macros/fakeram_256x64.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_sram_256x64.sv
../../../rtl/mfit_ring.sv
tb_ring.sv
