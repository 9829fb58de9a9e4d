--timescale 1ns/1ps
rtl/mfit_acc_register.sv
rtl/mfit_accumulator.sv
rtl/mfit_clock_gate.sv
rtl/mfit_fma.sv
rtl/mfit_input.sv
rtl/mfit_int_to_float.sv
rtl/mfit_interp.sv
rtl/mfit_lane.sv
rtl/mfit_lane_register.sv
rtl/mfit_leading_zeros.sv
rtl/mfit_param_store.sv
rtl/mfit_reg_port.sv
rtl/mfit_regs.sv
rtl/mfit_reset_sync.sv
rtl/mfit_ring.sv
rtl/mfit_rsqrt_seed.sv
rtl/mfit_sequencer.sv
rtl/mfit_solver.sv
rtl/mfit_solver_context.sv
rtl/mfit_solver_program.sv
rtl/mfit_sram_256x128.sv
rtl/mfit_sram_256x64.sv
rtl/mfit_sync.sv
rtl/mfit_weight_table.sv
rtl/mfit.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
tb/mfit_tb.sv
