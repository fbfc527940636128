{
  "top": "sunshiner_srs",
  "files": [
    "build/release_3.0/src/rtl/codebook_pkg.sv",
    "build/release_3.0/src/rtl/align_fit.sv",
    "build/release_3.0/src/rtl/cand_lane.sv",
    "build/release_3.0/src/rtl/cap_store.sv",
    "build/release_3.0/src/rtl/ch_ingest.sv",
    "build/release_3.0/src/rtl/chan_store.sv",
    "build/release_3.0/src/rtl/clock_gate.sv",
    "build/release_3.0/src/rtl/cov_engine.sv",
    "build/release_3.0/src/rtl/cov_pass.sv",
    "build/release_3.0/src/rtl/cov_store.sv",
    "build/release_3.0/src/rtl/job_walker.sv",
    "build/release_3.0/src/rtl/lane_project.sv",
    "build/release_3.0/src/rtl/lane_solve.sv",
    "build/release_3.0/src/rtl/lf_add.sv",
    "build/release_3.0/src/rtl/lf_convert.sv",
    "build/release_3.0/src/rtl/lf_log2.sv",
    "build/release_3.0/src/rtl/lf_mul.sv",
    "build/release_3.0/src/rtl/lf_recip.sv",
    "build/release_3.0/src/rtl/reset_sync.sv",
    "build/release_3.0/src/rtl/ring_node.sv",
    "build/release_3.0/src/rtl/sched_port.sv",
    "build/release_3.0/src/rtl/search_seq.sv",
    "build/release_3.0/src/rtl/sincos_table.sv",
    "build/release_3.0/src/rtl/sram_256x32.sv",
    "build/release_3.0/src/rtl/sunshiner_srs.sv",
    "build/release_3.0/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sunshiner_srs_tb",
    "files": [
      "build/release_3.0/src/model/srs_model_pkg.sv",
      "build/release_3.0/src/tb/srs_tb_pkg.sv",
      "build/release_3.0/src/tb/sunshiner_srs_tb.sv"
    ],
    "inc": [
      "build/release_3.0/src/model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=override",
      "+test=malformed",
      "+test=noise",
      "+test=back_to_back",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=ring",
      "+test=align",
      "+test=rank_limit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release_3.0/src/model/srs_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
