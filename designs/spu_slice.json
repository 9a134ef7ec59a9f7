{
  "top": "spu_slice",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/spu_clock_gate.sv",
    "rtl/spu_sram_256x64.sv",
    "rtl/spu_ingress.sv",
    "rtl/spu_unpacker.sv",
    "rtl/spu_cluster_buffer.sv",
    "rtl/spu_nearest_select.sv",
    "rtl/spu_correlator.sv",
    "rtl/spu_formatter.sv",
    "rtl/spu_deskew.sv",
    "rtl/spu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spu_tb",
    "files": [
      "rtl/spu_sync.sv",
      "rtl/spu_reset_sync.sv",
      "rtl/spu_apb_bridge.sv",
      "rtl/spu_apb_regs.sv",
      "rtl/spu_timebase.sv",
      "rtl/spu_sequencer.sv",
      "rtl/spu_spine_stage.sv",
      "rtl/spu_crossbar.sv",
      "rtl/spu_link_out.sv",
      "rtl/spu_top.sv",
      "tb/spu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=mixed"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/spu_slice_func.sdc"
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
