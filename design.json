{
  "top": "dmt_tx",
  "files": [
    "rtl/dmt_pkg.sv",
    "rtl/dmt_bank_port.sv",
    "rtl/dmt_clock_gate.sv",
    "rtl/dmt_ext.sv",
    "rtl/dmt_fft.sv",
    "rtl/dmt_fft_address.sv",
    "rtl/dmt_fft_butterfly.sv",
    "rtl/dmt_fft_twiddle.sv",
    "rtl/dmt_mapper.sv",
    "rtl/dmt_regs.sv",
    "rtl/dmt_regs_core.sv",
    "rtl/dmt_regs_front.sv",
    "rtl/dmt_reset_sync.sv",
    "rtl/dmt_seq.sv",
    "rtl/dmt_sram_1p_1024x32.sv",
    "rtl/dmt_sram_1p_1024x64.sv",
    "rtl/dmt_sram_1p_256x32.sv",
    "rtl/dmt_sram_2p_1024x32.sv",
    "rtl/dmt_sync.sv",
    "rtl/dmt_tone_port.sv",
    "rtl/dmt_trellis.sv",
    "rtl/dmt_trellis_framer.sv",
    "rtl/dmt_twiddle_port.sv",
    "rtl/dmt_window_port.sv",
    "rtl/dmt_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmt_tx_tb",
    "files": [
      "tb/dmt_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grant",
      "+test=swap",
      "+test=reset",
      "+test=enable",
      "+test=window",
      "+test=saturation",
      "+test=strobe",
      "+test=underrun",
      "+test=regmap",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmt_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
