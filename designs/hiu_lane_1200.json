{
  "top": "hiu_lane",
  "files": [
    "rtl/lane/hiu_lane_pkg.sv",
    "rtl/lane/hiu_program_pkg.sv",
    "rtl/lane/hiu_compare_unit.sv",
    "rtl/lane/hiu_dispatch_port.sv",
    "rtl/lane/hiu_fma.sv",
    "rtl/lane/hiu_fma_add.sv",
    "rtl/lane/hiu_fma_align.sv",
    "rtl/lane/hiu_fma_csa.sv",
    "rtl/lane/hiu_fma_exponent.sv",
    "rtl/lane/hiu_fma_lza.sv",
    "rtl/lane/hiu_fma_multiplier.sv",
    "rtl/lane/hiu_fma_normalize_round.sv",
    "rtl/lane/hiu_lane.sv",
    "rtl/lane/hiu_operand_file.sv",
    "rtl/lane/hiu_program.sv",
    "rtl/lane/hiu_read_port.sv",
    "rtl/lane/hiu_return_unit.sv",
    "rtl/lane/hiu_row_register.sv",
    "rtl/lane/hiu_seed_unit.sv",
    "rtl/lane/hiu_step_counter.sv",
    "rtl/lane/hiu_write_port.sv",
    "rtl/common/hiu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hiu_lane_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/lane/hiu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=back_to_back",
      "+test=empty_windows",
      "+test=extra_beats",
      "+test=reset",
      "+test=seeds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iteration.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hiu_lane/setup.tcl",
    "sdc": [
      "constraints/hiu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
