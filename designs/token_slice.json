{
  "top": "token_slice",
  "files": [
    "rtl/mismi_pkg.sv",
    "rtl/token_slice.sv",
    "rtl/slice_seq.sv",
    "rtl/kv_bank.sv",
    "rtl/score_lanes.sv",
    "rtl/exp2_unit.sv",
    "rtl/value_mac.sv",
    "rtl/importance_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv"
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
    "top": "mismi_sae_tb",
    "files": [
      "rtl/spine_pkg.sv",
      "rtl/cand_merge.sv",
      "rtl/cfg_ring.sv",
      "rtl/evict_ctrl.sv",
      "rtl/fill_route.sv",
      "rtl/mismi_sae.sv",
      "rtl/out_reduce.sv",
      "rtl/output_fifo.sv",
      "rtl/pass_seq.sv",
      "rtl/query_bcast.sv",
      "rtl/reset_sync.sv",
      "rtl/softmax_global.sv",
      "rtl/sync_2ff.sv",
      "rtl/topk_list.sv",
      "tb/mismi_sae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.slice[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=evict_map",
      "+test=budget_one",
      "+test=last_token",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=short_list",
      "+test=resync",
      "+test=importance",
      "+test=ordering +stall=40",
      "+test=workload +stall=70",
      "+test=importance +stall=20 +burst=2500"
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
