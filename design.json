{
  "top": "mce_top",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_sram_128x64.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_passthru.sv",
    "rtl/mce_ahb.sv",
    "rtl/mce_ingest.sv",
    "rtl/mce_source.sv",
    "rtl/mce_list_scale.sv",
    "rtl/mce_list_temporal.sv",
    "rtl/mce_list_build.sv",
    "rtl/mce_list.sv",
    "rtl/mce_sched.sv",
    "rtl/mce_decide.sv",
    "rtl/mce_column.sv",
    "rtl/mce_interp.sv",
    "rtl/mce_cost.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mce_tb",
    "files": [
      "tb/mce_tb_ahb.sv",
      "tb/mce_tb_passthrough.sv",
      "tb/mce_tb_record_sink.sv",
      "tb/mce_tb_ref_cache.sv",
      "tb/mce_tb_source.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=narrow",
      "+test=partition",
      "+test=temporal",
      "+test=subpart",
      "+test=ahb",
      "+test=reset",
      "+test=combined",
      "+test=latency",
      "+test=status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mce_func.sdc",
      "constraints/mce_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
