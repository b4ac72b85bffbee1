{
  "top": "ruidoso",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/pix_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/input_stage.sv",
    "rtl/raw_buffer.sv",
    "rtl/cal_port.sv",
    "rtl/resampler.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_lane.sv",
    "rtl/fft_transform.sv",
    "rtl/fft_engine.sv",
    "rtl/log2_table.sv",
    "rtl/log2_unit.sv",
    "rtl/divider.sv",
    "rtl/peak_picker.sv",
    "rtl/cordic.sv",
    "rtl/tracker.sv",
    "rtl/history.sv",
    "rtl/axi_core_access.sv",
    "rtl/axi_regs.sv",
    "rtl/ruidoso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_axi",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "clk_pix",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ruidoso_tb",
    "files": [
      "tb/ruidoso_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=tableload",
      "+test=onechannel",
      "+test=lookahead",
      "+test=drift",
      "+test=falling",
      "+test=jumps",
      "+test=framing",
      "+test=fullscale",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}