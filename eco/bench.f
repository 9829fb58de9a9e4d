--timescale 1ns/1ps
build/eco/src/rtl/mfit_acc_register.sv
build/eco/src/rtl/mfit_accumulator.sv
build/eco/src/rtl/mfit_clock_gate.sv
build/eco/src/rtl/mfit_fma.sv
build/eco/src/rtl/mfit_input.sv
build/eco/src/rtl/mfit_int_to_float.sv
build/eco/src/rtl/mfit_interp.sv
build/eco/src/rtl/mfit_lane.sv
build/eco/src/rtl/mfit_lane_register.sv
build/eco/src/rtl/mfit_leading_zeros.sv
build/eco/src/rtl/mfit_param_store.sv
build/eco/src/rtl/mfit_reg_port.sv
build/eco/src/rtl/mfit_regs.sv
build/eco/src/rtl/mfit_reset_sync.sv
build/eco/src/rtl/mfit_ring.sv
build/eco/src/rtl/mfit_rsqrt_seed.sv
build/eco/src/rtl/mfit_sequencer.sv
build/eco/src/rtl/mfit_solver.sv
build/eco/src/rtl/mfit_solver_context.sv
build/eco/src/rtl/mfit_solver_program.sv
build/eco/src/rtl/mfit_sram_256x128.sv
build/eco/src/rtl/mfit_sram_256x64.sv
build/eco/src/rtl/mfit_sync.sv
build/eco/src/rtl/mfit_weight_table.sv
build/eco/src/rtl/mfit.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
build/eco/src/tb/mfit_tb.sv
