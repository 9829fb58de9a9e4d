{
  "top": "mfit",
  "files": [
    "rtl/mfit_acc_register.sv",
    "rtl/mfit_accumulator.sv",
    "rtl/mfit_clock_gate.sv",
    "rtl/mfit_fma.sv",
    "rtl/mfit_input.sv",
    "rtl/mfit_int_to_float.sv",
    "rtl/mfit_interp.sv",
    "rtl/mfit_lane.sv",
    "rtl/mfit_lane_register.sv",
    "rtl/mfit_leading_zeros.sv",
    "rtl/mfit_param_store.sv",
    "rtl/mfit_reg_port.sv",
    "rtl/mfit_regs.sv",
    "rtl/mfit_reset_sync.sv",
    "rtl/mfit_ring.sv",
    "rtl/mfit_rsqrt_seed.sv",
    "rtl/mfit_sequencer.sv",
    "rtl/mfit_solver.sv",
    "rtl/mfit_solver_context.sv",
    "rtl/mfit_solver_program.sv",
    "rtl/mfit_sram_256x128.sv",
    "rtl/mfit_sram_256x64.sv",
    "rtl/mfit_sync.sv",
    "rtl/mfit_weight_table.sv",
    "rtl/mfit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mfit_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/mfit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=geometry",
      "+test=frames",
      "+test=registers",
      "+test=degenerate",
      "+test=resets_core +seed=3",
      "+test=resets_reg +seed=4",
      "+test=resets_both +seed=5",
      "+test=singular",
      "+test=status +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mfit_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mfit_1g25_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
