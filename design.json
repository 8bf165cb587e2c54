{
  "top": "macro_op_cache",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/crack_lane.sv",
    "rtl/crack_stage.sv",
    "rtl/dispatch_control.sv",
    "rtl/dispatch_crossbar.sv",
    "rtl/dispatch_select.sv",
    "rtl/fill_packer.sv",
    "rtl/line_select.sv",
    "rtl/lookup_stages.sv",
    "rtl/maintenance_control.sv",
    "rtl/passthrough.sv",
    "rtl/plru_touch.sv",
    "rtl/plru_tree.sv",
    "rtl/predictor.sv",
    "rtl/queue_bank.sv",
    "rtl/queue_entry.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_data.sv",
    "rtl/sram_meta.sv",
    "rtl/sram_tag.sv",
    "rtl/sync_2ff.sv",
    "rtl/uop_dispatch.sv",
    "rtl/uop_queue.sv",
    "rtl/victim_select.sv",
    "rtl/window_lookup.sv",
    "rtl/xing_core.sv",
    "rtl/xing_fabric.sv",
    "rtl/macro_op_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "macro_op_cache_tb",
    "files": [
      "tb/cache_model.sv",
      "tb/macro_op_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_frontend +seed=1",
      "+test=random_frontend +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=flush +then=passthrough",
      "+test=mispredict +then=crack_passes",
      "+test=fill_evict",
      "+test=debug",
      "+test=hold_alias +then=miss_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cache_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/macro_op_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_window_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}