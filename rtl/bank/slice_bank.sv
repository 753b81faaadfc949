// ============================================================================
// slice_bank.sv  --  one slice line store with decoder port
// ============================================================================

module slice_bank
  import dsirx_pkg::*;
#(
  parameter int PREFETCH_DEPTH = dsirx_pkg::PREFETCH_DEPTH
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         clk_enable,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // ---- write side (north edge) -------------------------------------------
  input  logic                         wr_valid,
  input  logic                         wr_first,
  input  logic                         wr_last,
  input  logic                         wr_lost,
  input  logic [LINE_BITS-1:0]         wr_line,
  input  logic [63:0]                  wr_data,
  input  logic                         release_line,
  input  logic                         table_clear,
  output logic                         line_done,
  output logic                         slot_free,

  // ---- BIST --------------------------------------------------------------
  input  logic                         bist_run,
  input  logic                         bist_select,
  output logic                         bist_done,
  output logic                         bist_fail,

  // ---- decoder port (south edge) -----------------------------------------
  output logic [47:0]                  dec_data,
  output logic                         dec_valid,
  input  logic                         dec_ready,
  output logic                         dec_sof,
  output logic                         dec_last,
  output logic                         dec_line_ready,
  output logic                         dec_lost
);

  // body: to be written

endmodule
