{
  "top": "slice_bank",
  "files": [
    "rtl/dsirx_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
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
    "rtl/bank/slice_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "dsirx_tb",
    "files": [
      "rtl/lib/reset_gate.sv",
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
      "rtl/top/dsirx.sv",
      "tb/dsirx_model.sv",
      "tb/ppi_lane_driver.sv",
      "tb/decoder_monitor.sv",
      "tb/dsirx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "flow/bank/slice_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
