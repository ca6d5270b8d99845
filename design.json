{
  "top": "viterbo_spe",
  "files": [
    "rtl/spe_sram_1p_512x64.v",
    "rtl/spe_sram_1p_256x48.v",
    "rtl/spe_sram_1p_64x64.v",
    "rtl/spe_sram_2p_512x32.v",
    "rtl/spe_sram_2p_512x16.v",
    "rtl/spe_clock_gate.v",
    "rtl/spe_reset_sync.v",
    "rtl/spe_cmd_front.v",
    "rtl/spe_stream_detect.v",
    "rtl/spe_geom_map.v",
    "rtl/spe_prefetch_issue.v",
    "rtl/spe_free_list.v",
    "rtl/spe_staging.v",
    "rtl/spe_reorder.v",
    "rtl/viterbo_spe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "viterbo_spe_tb",
    "files": [
      "tb/viterbo_spe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=degraded",
      "+test=config",
      "+test=streams",
      "+test=backpressure",
      "+test=faults",
      "+test=reset",
      "+test=volume_end",
      "+test=rebuild_large"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/viterbo_spe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
