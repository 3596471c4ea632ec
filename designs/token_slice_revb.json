{
  "top": "token_slice",
  "files": [
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/mismi_pkg.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/token_slice.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/slice_seq.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/kv_bank.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/score_lanes.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/exp2_unit.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/value_mac.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/importance_unit.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/clock_gate.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/sram_256x128.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/sram_256x64.sv",
    "build/token_slice/revision_b/rounding-spared/rtl/rtl/sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "token_slice_tb",
    "files": [
      "tb/token_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1 +slice=0",
      "+test=random +seed=2 +slice=5",
      "+test=extremes +seed=3 +slice=3",
      "+test=clustered +seed=4 +slice=6",
      "+test=clustered +seed=5 +slice=1",
      "+test=random +seed=6 +slice=7",
      "+test=workload",
      "+test=importance +seed=7 +slice=2",
      "+test=importance +seed=8 +slice=4",
      "+test=importance +seed=9 +slice=0",
      "+test=importance +seed=10 +slice=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mismi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/token_slice/config.mk",
    "sdc": [
      "constraints/token_slice.func.sdc"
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
