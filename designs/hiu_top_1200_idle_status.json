{
  "top": "hiu_top",
  "files": [
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_lane_pkg.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_program_pkg.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_top_pkg.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_compare_unit.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_dispatch_port.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_add.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_align.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_csa.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_exponent.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_lza.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_multiplier.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_fma_normalize_round.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_lane.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_operand_file.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_program.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_read_port.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_return_unit.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_row_register.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_seed_unit.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_step_counter.sv",
    "build/hiu_top_1200_idle_status/src/rtl/lane/hiu_write_port.sv",
    "build/hiu_top_1200_idle_status/src/rtl/common/hiu_clock_gate.sv",
    "build/hiu_top_1200_idle_status/src/rtl/common/hiu_reset_sync.sv",
    "build/hiu_top_1200_idle_status/src/rtl/common/hiu_sram.sv",
    "build/hiu_top_1200_idle_status/src/rtl/common/hiu_sync.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_bank.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_core_config.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_counter.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_dispatcher.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_hit_engine.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_intake.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_reset_control.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_return_arbiter.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_ring_node.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_slot_finder.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_slot_table.sv",
    "build/hiu_top_1200_idle_status/src/rtl/top/hiu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hiu_top_tb",
    "files": [
      "build/hiu_top_1200_idle_status/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/hiu_top_1200_idle_status/src/tb/top/hiu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=backpressure",
      "+test=core_reset_odd",
      "+test=core_reset_even",
      "+test=ring_reset_odd",
      "+test=ring_reset_even",
      "+test=counters",
      "+test=enable",
      "+test=tolerance_in_flight",
      "+test=workload",
      "+test=reset_overlap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slots.py",
  "macros": [
    "hiu_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hiu_top/setup.tcl",
    "sdc": [
      "constraints/hiu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_iteration_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
