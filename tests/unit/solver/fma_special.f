../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_leading_zeros.sv
../../../rtl/mfit_fma.sv
fma_special_tb.sv
