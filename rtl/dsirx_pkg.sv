// ============================================================================
// dsirx_pkg.sv  --  shared parameters and record codes
// ============================================================================

package dsirx_pkg;

  // ---- sizes -------------------------------------------------------------
  localparam int PREFETCH_DEPTH    = 32;
  localparam int LINE_BITS         = 11;
  localparam int BANK_COUNT        = 4;
  localparam int BANK_SCAN_CHAINS  = 8;
  localparam int TOP_SCAN_CHAINS   = 20;
  localparam int SCAN_CHAINS       = BANK_COUNT * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ---- CDC FIFO record kinds (header entry bits 63:60) -------------------
  localparam logic [3:0] REC_CHUNK  = 4'd1;
  localparam logic [3:0] REC_LOSS   = 4'd2;
  localparam logic [3:0] REC_VSS    = 4'd3;
  localparam logic [3:0] REC_CONFIG = 4'd4;
  localparam logic [3:0] REC_PPS    = 4'd5;

  // ---- DSI data types ----------------------------------------------------
  localparam logic [5:0] DT_VSS          = 6'h01;
  localparam logic [5:0] DT_VSE          = 6'h11;
  localparam logic [5:0] DT_HSS          = 6'h21;
  localparam logic [5:0] DT_HSE          = 6'h31;
  localparam logic [5:0] DT_EOTP         = 6'h08;
  localparam logic [5:0] DT_NULL         = 6'h09;
  localparam logic [5:0] DT_BLANKING     = 6'h19;
  localparam logic [5:0] DT_GENERIC_WR2  = 6'h23;
  localparam logic [5:0] DT_PPS          = 6'h0A;
  localparam logic [5:0] DT_PIXEL_STREAM = 6'h0B;

  // ---- configuration register addresses (generic short write) ------------
  localparam logic [7:0] CFG_CHUNK_SIZE  = 8'h01;
  localparam logic [7:0] CFG_SLICE_COUNT = 8'h02;
  localparam logic [7:0] CFG_POWER       = 8'h03;

endpackage
