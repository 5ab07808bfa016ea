{
  "top": "lmf",
  "files": [
    "rtl/lmf_pkg.sv",
    "rtl/lmf_clock_gate.sv",
    "rtl/lmf_clock_div.sv",
    "rtl/lmf_mem_rf32x46.sv",
    "rtl/lmf_mem_rf128x64.sv",
    "rtl/lmf_mem_sp256x128.sv",
    "rtl/lmf_mem_sp256x64.sv",
    "rtl/lmf_mem_sp64x256.sv",
    "rtl/lmf_ingest.sv",
    "rtl/lmf_front_prefetch.sv",
    "rtl/lmf_delay.sv",
    "rtl/lmf_hash.sv",
    "rtl/lmf_admit.sv",
    "rtl/lmf_bank_picker.sv",
    "rtl/lmf_batcher.sv",
    "rtl/lmf_axi.sv",
    "rtl/lmf_rank_pool.sv",
    "rtl/lmf_rank.sv",
    "rtl/lmf_verify_window.sv",
    "rtl/lmf_verify_compare.sv",
    "rtl/lmf_verify_engine.sv",
    "rtl/lmf_verify.sv",
    "rtl/lmf_match_out.sv",
    "rtl/lmf_csr.sv",
    "rtl/lmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lmf_tb",
    "files": [
      "tb/lmf_model.sv",
      "tb/lmf_axi_mem.sv",
      "tb/lmf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=periodic",
      "+test=repeat4k",
      "+test=scales",
      "+test=reset_same",
      "+test=stalls",
      "+test=resets",
      "+test=jobs",
      "+test=history",
      "+test=csr",
      "+test=contention"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lmf_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lmf_func.sdc"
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
