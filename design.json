{
  "top": "mismi_sae",
  "files": [
    "rtl/mismi_pkg.sv",
    "rtl/spine_pkg.sv",
    "rtl/cand_merge.sv",
    "rtl/cfg_ring.sv",
    "rtl/clock_gate.sv",
    "rtl/evict_ctrl.sv",
    "rtl/exp2_unit.sv",
    "rtl/fill_route.sv",
    "rtl/importance_unit.sv",
    "rtl/kv_bank.sv",
    "rtl/mismi_sae.sv",
    "rtl/out_reduce.sv",
    "rtl/output_fifo.sv",
    "rtl/pass_seq.sv",
    "rtl/query_bcast.sv",
    "rtl/reset_sync.sv",
    "rtl/score_lanes.sv",
    "rtl/slice_seq.sv",
    "rtl/softmax_global.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sync_2ff.sv",
    "rtl/token_slice.sv",
    "rtl/topk_list.sv",
    "rtl/value_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "mismi_sae_tb",
    "files": [
      "tb/mismi_sae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=evict_map",
      "+test=budget_one",
      "+test=last_token",
      "+test=ring_reset",
      "+test=core_reset +power_up=core_first +verilator+rand+reset+1",
      "+test=short_list",
      "+test=resync",
      "+test=importance",
      "+test=ordering +stall=40",
      "+test=workload +stall=70",
      "+test=importance +stall=20 +burst=2500"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mismi_model.py",
  "macros": [
    "token_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mismi_sae/config.mk",
    "sdc": [
      "constraints/mismi_sae.func.sdc"
    ]
  },
  "goal": {
    "figure": "score_pass_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
