{
  "top": "fbc",
  "files": [
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_1p64x64.sv",
    "rtl/fbc_sram_2p256x32.sv",
    "rtl/fbc_rx_path.sv",
    "rtl/fbc_tx_path.sv",
    "rtl/fbc_probe.sv",
    "rtl/fbc_history.sv",
    "rtl/fbc_taps.sv",
    "rtl/fbc_mac_lane.sv",
    "rtl/fbc_lane_pair.sv",
    "rtl/fbc_estimate.sv",
    "rtl/fbc_correlator.sv",
    "rtl/fbc_tap_update.sv",
    "rtl/fbc_config.sv",
    "rtl/fbc_counters.sv",
    "rtl/fbc_slot_ctrl.sv",
    "rtl/fbc_core.sv",
    "rtl/fbc_ahb_regs.sv",
    "rtl/fbc_cdc.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dab_spacing",
      "+test=saturation",
      "+test=tx_stop",
      "+test=rx_gap",
      "+test=overrun",
      "+test=config_change",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
