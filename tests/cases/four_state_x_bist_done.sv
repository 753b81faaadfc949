// ============================================================================
// four_state_x_bist_done.sv  --  stand-in top with bist_done never reset
// ============================================================================

module dsirx
  import dsirx_pkg::*;
(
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

  // port A PPI (south, west end)
  input  logic                    ppia_clk,
  input  logic                    ppia_rst_n,
  input  logic [63:0]             ppia_data,
  input  logic [7:0]              ppia_valid,
  input  logic [3:0]              ppia_active,
  input  logic [3:0]              ppia_sync,
  input  logic [3:0]              ppia_ulps_n,
  input  logic [3:0]              ppia_stop,

  // port B PPI
  input  logic                    ppib_clk,
  input  logic                    ppib_rst_n,
  input  logic [63:0]             ppib_data,
  input  logic [7:0]              ppib_valid,
  input  logic [3:0]              ppib_active,
  input  logic [3:0]              ppib_sync,
  input  logic [3:0]              ppib_ulps_n,
  input  logic [3:0]              ppib_stop,

  // PPS read port
  input  logic [4:0]              pps_addr,
  output logic [31:0]             pps_data,
  output logic [3:0]              pps_seq,

  // decoder ports (south, below each bank)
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

  logic done_held;

  // The flop has no reset and only holds its value, so it stays unknown.
  always_ff @(posedge core_clk) done_held <= done_held;

  assign bist_done = done_held;
  assign bist_fail = 1'b0;
  assign reg_rdata = '0;
  assign scan_out  = scan_in;
  assign pps_data  = '0;
  assign pps_seq   = '0;

  assign {dec0_data, dec0_valid, dec0_sof, dec0_last, dec0_line_ready, dec0_lost} = '0;
  assign {dec1_data, dec1_valid, dec1_sof, dec1_last, dec1_line_ready, dec1_lost} = '0;
  assign {dec2_data, dec2_valid, dec2_sof, dec2_last, dec2_line_ready, dec2_lost} = '0;
  assign {dec3_data, dec3_valid, dec3_sof, dec3_last, dec3_line_ready, dec3_lost} = '0;

endmodule
