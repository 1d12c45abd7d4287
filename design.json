{
  "top": "drx",
  "files": [
    "rtl/drx.sv",
    "rtl/drx_barker_despreader.sv",
    "rtl/drx_barker_mf.sv",
    "rtl/drx_branch_reader.sv",
    "rtl/drx_cck_correlator.sv",
    "rtl/drx_clock_gate.sv",
    "rtl/drx_combiner.sv",
    "rtl/drx_config.sv",
    "rtl/drx_early_late.sv",
    "rtl/drx_lane.sv",
    "rtl/drx_mac_out.sv",
    "rtl/drx_max_search.sv",
    "rtl/drx_phase_loop.sv",
    "rtl/drx_plcp.sv",
    "rtl/drx_reset_sync.sv",
    "rtl/drx_ring.sv",
    "rtl/drx_rotator.sv",
    "rtl/drx_rx_control.sv",
    "rtl/drx_sram_2p.sv",
    "rtl/drx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ant0_clk",
      "period_ns": 22.7273,
      "target_ns": 22.7273
    },
    {
      "port": "ant1_clk",
      "period_ns": 22.7273,
      "target_ns": 22.7273
    },
    {
      "port": "ant2_clk",
      "period_ns": 22.7273,
      "target_ns": 22.7273
    },
    {
      "port": "ant3_clk",
      "period_ns": 22.7273,
      "target_ns": 22.7273
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ant0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ant1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ant2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ant3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drx_tb",
    "files": [
      "tb/drx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates_long +append=trim_limit",
      "+test=rates_short +append=align_score",
      "+test=ppm",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=rx_off",
      "+test=overrun",
      "+test=noisy55 +append=cck_ties",
      "+test=drift +append=trim_steps",
      "+test=trim_cck +append=trim_reach",
      "+test=slips"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
