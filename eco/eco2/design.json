{
  "top": "fde",
  "files": [
    "build/eco2/src/rtl/fde_job_pkg.sv",
    "build/eco2/src/rtl/fde.sv",
    "build/eco2/src/rtl/fde_clock_gate.sv",
    "build/eco2/src/rtl/fde_combiner.sv",
    "build/eco2/src/rtl/fde_config_sync.sv",
    "build/eco2/src/rtl/fde_divider.sv",
    "build/eco2/src/rtl/fde_feed.sv",
    "build/eco2/src/rtl/fde_fft.sv",
    "build/eco2/src/rtl/fde_fft_compressor.sv",
    "build/eco2/src/rtl/fde_fft_delay.sv",
    "build/eco2/src/rtl/fde_fft_multiplier.sv",
    "build/eco2/src/rtl/fde_fft_product.sv",
    "build/eco2/src/rtl/fde_fft_stage.sv",
    "build/eco2/src/rtl/fde_input.sv",
    "build/eco2/src/rtl/fde_mac_lane.sv",
    "build/eco2/src/rtl/fde_output.sv",
    "build/eco2/src/rtl/fde_regfile.sv",
    "build/eco2/src/rtl/fde_reset_sync.sv",
    "build/eco2/src/rtl/fde_sequencer.sv",
    "build/eco2/src/rtl/fde_sram_1p_256x32.sv",
    "build/eco2/src/rtl/fde_sram_1p_512x64.sv",
    "build/eco2/src/rtl/fde_sram_2p_256x32.sv",
    "build/eco2/src/rtl/fde_status_sync.sv",
    "build/eco2/src/rtl/fde_sync_bit.sv",
    "build/eco2/src/rtl/fde_tail.sv",
    "build/eco2/src/rtl/fde_tap_input.sv",
    "build/eco2/src/rtl/fde_twiddle_rom.sv",
    "build/eco2/src/rtl/fde_weight.sv",
    "build/eco2/src/rtl/fde_writeback.sv"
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
      "build/eco2/src/tb/fde_tb.sv"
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
      "+test=reset_min",
      "+test=irq",
      "+test=powerup"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/fde_model.py",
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
