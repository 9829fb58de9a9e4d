../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/mfit_clock_gate.sv
../../../rtl/mfit_leading_zeros.sv
../../../rtl/mfit_fma.sv
../../../rtl/mfit_int_to_float.sv
../../../rtl/mfit_rsqrt_seed.sv
../../../rtl/mfit_solver_program.sv
../../../rtl/mfit_solver_context.sv
../../../rtl/mfit_solver.sv
solver_tb.sv
