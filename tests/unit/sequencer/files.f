rtl/mfit_clock_gate.sv
rtl/mfit_sram_256x64.sv
rtl/mfit_input.sv
rtl/mfit_ring.sv
rtl/mfit_sequencer.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x64.sv
tests/unit/sequencer/stub_accumulator.sv
tests/unit/sequencer/stub_solver.sv
tests/unit/sequencer/stub_param_store.sv
tests/unit/sequencer/sequencer_tb.sv
tests/unit/sequencer/sequencer_tb_lanes1.sv
tests/unit/sequencer/sequencer_tb_lanes2.sv
tests/unit/sequencer/sequencer_tb_lanes3.sv
