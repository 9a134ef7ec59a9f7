{
  "top": "spu_top",
  "files": [
    "build/spu_compact/src/rtl/spu_pkg.sv",
    "build/spu_compact/src/rtl/spu_clock_gate.sv",
    "build/spu_compact/src/rtl/spu_sram_256x64.sv",
    "build/spu_compact/src/rtl/spu_ingress.sv",
    "build/spu_compact/src/rtl/spu_unpacker.sv",
    "build/spu_compact/src/rtl/spu_cluster_buffer.sv",
    "build/spu_compact/src/rtl/spu_nearest_select.sv",
    "build/spu_compact/src/rtl/spu_correlator.sv",
    "build/spu_compact/src/rtl/spu_formatter.sv",
    "build/spu_compact/src/rtl/spu_deskew.sv",
    "build/spu_compact/src/rtl/spu_slice.sv",
    "build/spu_compact/src/rtl/spu_sync.sv",
    "build/spu_compact/src/rtl/spu_reset_sync.sv",
    "build/spu_compact/src/rtl/spu_apb_bridge.sv",
    "build/spu_compact/src/rtl/spu_apb_regs.sv",
    "build/spu_compact/src/rtl/spu_timebase.sv",
    "build/spu_compact/src/rtl/spu_sequencer.sv",
    "build/spu_compact/src/rtl/spu_spine_stage.sv",
    "build/spu_compact/src/rtl/spu_crossbar.sv",
    "build/spu_compact/src/rtl/spu_link_out.sv",
    "build/spu_compact/src/rtl/spu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "build/spu_compact/src/tb/spu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/spu_compact/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=findings",
      "+test=timebase",
      "+test=config",
      "+test=silent",
      "+test=registers",
      "+test=core_reset +seed=11",
      "+test=apb_reset +seed=12",
      "+test=reset_min +seed=13",
      "+test=mixed",
      "+test=enable_cycles+enable_header+enable_route+status_header+status_shared+id_value+enable_shared+enable_missing+enable_reset+enable_register+status_power+status_reset+status_register",
      "+test=least_latency_end+ready_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spu_compact/src/model/spu_model.py",
  "macros": [
    "fakeram_256x64",
    "spu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/release14.mk",
    "sdc": [
      "constraints/spu_top_func.sdc"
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
