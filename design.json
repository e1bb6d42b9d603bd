{
  "top": "cfp_chip",
  "files": [
    "rtl/cfp_pkg.sv",
    "rtl/cfp_tables_pkg.sv",
    "rtl/cfp_sync.sv",
    "rtl/cfp_reset_sync.sv",
    "rtl/cfp_clock_gate.sv",
    "rtl/cfp_clock_mux.sv",
    "rtl/cfp_async_fifo.sv",
    "rtl/cfp_rx_link.sv",
    "rtl/cfp_tx_link.sv",
    "rtl/cfp_step_control.sv",
    "rtl/cfp_sram_2p_256x32.sv",
    "rtl/cfp_sram_1p_1024x64.sv",
    "rtl/cfp_sram_1p_256x32.sv",
    "rtl/cfp_line_buffer.sv",
    "rtl/cfp_phasor_lane.sv",
    "rtl/cfp_kernel_sum.sv",
    "rtl/cfp_atan2.sv",
    "rtl/cfp_power_avg.sv",
    "rtl/cfp_filter.sv",
    "rtl/cfp_frame_store.sv",
    "rtl/cfp_persist.sv",
    "rtl/cfp_threshold.sv",
    "rtl/cfp_color_map.sv",
    "rtl/cfp_spi_slave.sv",
    "rtl/cfp_regs.sv",
    "rtl/cfp_mbist_group.sv",
    "rtl/cfp_mbist.sv",
    "rtl/cfp_core.sv",
    "rtl/cfp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "cfp_chip_tb",
    "files": [
      "tb/cfp_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mmode",
      "+test=geometry",
      "+test=flush",
      "+test=errors",
      "+test=flush_tail",
      "+test=resets +verilator+rand+reset+2",
      "+test=soft_reset_edges",
      "+test=spi",
      "+test=bist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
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
    "figure": "bench_throughput_msps",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
