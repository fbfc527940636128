{
  "top": "sunshiner_srs",
  "files": [
    "rtl/codebook_pkg.sv",
    "rtl/align_fit.sv",
    "rtl/cand_lane.sv",
    "rtl/cap_store.sv",
    "rtl/ch_ingest.sv",
    "rtl/chan_store.sv",
    "rtl/clock_gate.sv",
    "rtl/cov_engine.sv",
    "rtl/cov_pass.sv",
    "rtl/cov_store.sv",
    "rtl/job_walker.sv",
    "rtl/lane_project.sv",
    "rtl/lane_solve.sv",
    "rtl/lf_add.sv",
    "rtl/lf_convert.sv",
    "rtl/lf_log2.sv",
    "rtl/lf_mul.sv",
    "rtl/lf_recip.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sched_port.sv",
    "rtl/search_seq.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sunshiner_srs.sv",
    "rtl/sync_2ff.sv"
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
      "model/srs_model_pkg.sv",
      "tb/srs_tb_pkg.sv",
      "tb/sunshiner_srs_tb.sv"
    ],
    "inc": [
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=override",
      "+test=malformed",
      "+test=noise",
      "+test=back_to_back",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=ring",
      "+test=align"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srs_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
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
