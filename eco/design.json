{
  "top": "mhc",
  "files": [
    "build/eco/src/rtl/mhc_clock_gate.sv",
    "build/eco/src/rtl/mhc_sync.sv",
    "build/eco/src/rtl/mhc_reset_sync.sv",
    "build/eco/src/rtl/mhc_ram_hit.sv",
    "build/eco/src/rtl/mhc_ram_stack.sv",
    "build/eco/src/rtl/mhc_rf_cull.sv",
    "build/eco/src/rtl/mhc_status.sv",
    "build/eco/src/rtl/mhc_launch.sv",
    "build/eco/src/rtl/mhc_hit_intake.sv",
    "build/eco/src/rtl/mhc_rank_slice.sv",
    "build/eco/src/rtl/mhc_insert.sv",
    "build/eco/src/rtl/mhc_stack.sv",
    "build/eco/src/rtl/mhc_cull.sv",
    "build/eco/src/rtl/mhc_drain.sv",
    "build/eco/src/rtl/mhc_apb.sv",
    "build/eco/src/rtl/mhc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mhc_tb",
    "files": [
      "build/eco/src/tb/mhc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ranks",
      "+test=stack",
      "+test=states",
      "+test=distances",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=opaque"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mhc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
