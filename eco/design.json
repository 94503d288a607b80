{
  "top": "mhc",
  "files": [
    "build/mhc_eco/source/rtl/mhc_clock_gate.sv",
    "build/mhc_eco/source/rtl/mhc_sync.sv",
    "build/mhc_eco/source/rtl/mhc_reset_sync.sv",
    "build/mhc_eco/source/rtl/mhc_ram_hit.sv",
    "build/mhc_eco/source/rtl/mhc_ram_stack.sv",
    "build/mhc_eco/source/rtl/mhc_rf_cull.sv",
    "build/mhc_eco/source/rtl/mhc_status.sv",
    "build/mhc_eco/source/rtl/mhc_launch.sv",
    "build/mhc_eco/source/rtl/mhc_hit_intake.sv",
    "build/mhc_eco/source/rtl/mhc_rank_slice.sv",
    "build/mhc_eco/source/rtl/mhc_insert.sv",
    "build/mhc_eco/source/rtl/mhc_stack.sv",
    "build/mhc_eco/source/rtl/mhc_cull.sv",
    "build/mhc_eco/source/rtl/mhc_drain.sv",
    "build/mhc_eco/source/rtl/mhc_apb.sv",
    "build/mhc_eco/source/rtl/mhc.sv"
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
      "build/mhc_eco/source/tb/mhc_tb.sv"
    ],
    "inc": [
      "build/mhc_eco/source/tb"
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
