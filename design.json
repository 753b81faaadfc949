{
  "top": "dsirx",
  "files": [
    "rtl/dsirx_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_gate.sv",
    "rtl/lib/handshake_sync.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_sp_256x64.sv",
    "rtl/bank/mbist_engine.sv",
    "rtl/bank/bank_write_buffer.sv",
    "rtl/bank/line_table.sv",
    "rtl/bank/sram_arbiter.sv",
    "rtl/bank/prefetch_fifo.sv",
    "rtl/bank/word_packer.sv",
    "rtl/bank/decoder_port.sv",
    "rtl/bank/slice_bank.sv",
    "rtl/top/dsi_header_ecc.sv",
    "rtl/top/dsi_crc16.sv",
    "rtl/top/status_counter.sv",
    "rtl/top/repeater_stage.sv",
    "rtl/top/ppi_lane_merge.sv",
    "rtl/top/dsi_packet_parser.sv",
    "rtl/top/cdc_fifo.sv",
    "rtl/top/chunk_router.sv",
    "rtl/top/config_regs.sv",
    "rtl/top/line_release.sv",
    "rtl/top/power_ctrl.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/status_regs.sv",
    "rtl/top/dsirx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ppia_clk",
      "period_ns": 10.667,
      "target_ns": 10.667
    },
    {
      "port": "ppib_clk",
      "period_ns": 10.667,
      "target_ns": 10.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ppia_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ppib_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsirx_tb",
    "files": [
      "tb/dsirx_model.sv",
      "tb/ppi_lane_driver.sv",
      "tb/decoder_monitor.sv",
      "tb/dsirx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_porta",
      "+test=reset_portb",
      "+test=errors",
      "+test=ulps",
      "+test=porch",
      "+test=collide",
      "+test=silent"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dsirx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "slice_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/dsirx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dec_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
