{
  "top": "fde",
  "files": [
    "rtl/fde_job_pkg.sv",
    "rtl/fde.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_combiner.sv",
    "rtl/fde_config_sync.sv",
    "rtl/fde_divider.sv",
    "rtl/fde_feed.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_fft_compressor.sv",
    "rtl/fde_fft_delay.sv",
    "rtl/fde_fft_multiplier.sv",
    "rtl/fde_fft_product.sv",
    "rtl/fde_fft_stage.sv",
    "rtl/fde_input.sv",
    "rtl/fde_mac_lane.sv",
    "rtl/fde_output.sv",
    "rtl/fde_regfile.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sequencer.sv",
    "rtl/fde_sram_1p_256x32.sv",
    "rtl/fde_sram_1p_512x64.sv",
    "rtl/fde_sram_2p_256x32.sv",
    "rtl/fde_status_sync.sv",
    "rtl/fde_sync_bit.sv",
    "rtl/fde_tail.sv",
    "rtl/fde_tap_input.sv",
    "rtl/fde_twiddle_rom.sv",
    "rtl/fde_weight.sv",
    "rtl/fde_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "hclk",
      "period_ns": 13.02,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=users",
      "+test=taps",
      "+test=backpressure",
      "+test=freeze",
      "+test=align",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_min"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
