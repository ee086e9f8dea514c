{
  "top": "tobago_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_1p64x64.sv",
    "rtl/dfe_sram_1p512x32.sv",
    "rtl/dfe_sram_1p256x48.sv",
    "rtl/dfe_sram_2p256x32.sv",
    "rtl/dfe_sample_in.sv",
    "rtl/dfe_hop_ctrl.sv",
    "rtl/dfe_sine_rom.sv",
    "rtl/dfe_nco.sv",
    "rtl/dfe_rotator.sv",
    "rtl/dfe_gain.sv",
    "rtl/dfe_loops.sv",
    "rtl/dfe_framing.sv",
    "rtl/dfe_in_buffer.sv",
    "rtl/dfe_realigner.sv",
    "rtl/dfe_twiddle_rom.sv",
    "rtl/dfe_fft_butterfly.sv",
    "rtl/dfe_fft_banks.sv",
    "rtl/dfe_fft.sv",
    "rtl/dfe_gold.sv",
    "rtl/dfe_demapper.sv",
    "rtl/dfe_out_buffer.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_reg_bridge.sv",
    "rtl/tobago_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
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
    "top": "tobago_dfe_tb",
    "files": [
      "tb/tobago_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=size128",
      "+test=hops",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=offcentre",
      "+test=inflight",
      "+test=dwells",
      "+test=drift",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tobago_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
