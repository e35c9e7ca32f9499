{
  "top": "eq_bank",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/tap_ram.v",
    "rtl/state_ram.v",
    "rtl/async_fifo.v",
    "rtl/ring_node.v",
    "rtl/config_table.v",
    "rtl/sample_in.v",
    "rtl/call_scheduler.v",
    "rtl/mac_lane.v",
    "rtl/sine_table.v",
    "rtl/loop_unit.v",
    "rtl/symbol_out.v",
    "rtl/eq_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "eq_bank_tb",
    "files": [
      "tb/eq_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=queue_full",
      "+test=double",
      "+test=reenable +then=held_samples,disable_race,latency,own_pass,init_flight",
      "+test=extremes",
      "+test=converge",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
