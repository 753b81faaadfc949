// ============================================================================
// dsirx.sv  --  dual-port DSI receiver and slice merge, top level
// ============================================================================

module dsirx
  import dsirx_pkg::*;
(
  // ---- core clock, reset, BIST, status, scan (north) ---------------------
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,
  input  logic [4:0]              reg_addr,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ---- port A PPI (south, west end) --------------------------------------
  input  logic                    ppia_clk,
  input  logic                    ppia_rst_n,
  input  logic [63:0]             ppia_data,
  input  logic [7:0]              ppia_valid,
  input  logic [3:0]              ppia_active,
  input  logic [3:0]              ppia_sync,
  input  logic [3:0]              ppia_ulps_n,
  input  logic [3:0]              ppia_stop,

  // ---- port B PPI --------------------------------------------------------
  input  logic                    ppib_clk,
  input  logic                    ppib_rst_n,
  input  logic [63:0]             ppib_data,
  input  logic [7:0]              ppib_valid,
  input  logic [3:0]              ppib_active,
  input  logic [3:0]              ppib_sync,
  input  logic [3:0]              ppib_ulps_n,
  input  logic [3:0]              ppib_stop,

  // ---- PPS read port -----------------------------------------------------
  input  logic [4:0]              pps_addr,
  output logic [31:0]             pps_data,
  output logic [3:0]              pps_seq,

  // ---- decoder ports (south, below each bank) ----------------------------
  output logic [47:0]             dec0_data,
  output logic                    dec0_valid,
  input  logic                    dec0_ready,
  output logic                    dec0_sof,
  output logic                    dec0_last,
  output logic                    dec0_line_ready,
  output logic                    dec0_lost,

  output logic [47:0]             dec1_data,
  output logic                    dec1_valid,
  input  logic                    dec1_ready,
  output logic                    dec1_sof,
  output logic                    dec1_last,
  output logic                    dec1_line_ready,
  output logic                    dec1_lost,

  output logic [47:0]             dec2_data,
  output logic                    dec2_valid,
  input  logic                    dec2_ready,
  output logic                    dec2_sof,
  output logic                    dec2_last,
  output logic                    dec2_line_ready,
  output logic                    dec2_lost,

  output logic [47:0]             dec3_data,
  output logic                    dec3_valid,
  input  logic                    dec3_ready,
  output logic                    dec3_sof,
  output logic                    dec3_last,
  output logic                    dec3_line_ready,
  output logic                    dec3_lost
);

  // body: to be written

endmodule
