// ============================================================================
// sram_2p_256x32.sv  --  two-port 256x32 SRAM wrapper with BIST port
// ============================================================================

module sram_2p_256x32 (
  // ---- write side, macro port A -----------------------------------------
  input  logic        wr_clk,
  input  logic        wr_men,
  input  logic        wr_wen,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_din,

  // ---- read side, macro port B ------------------------------------------
  input  logic        rd_clk,
  input  logic        rd_men,
  input  logic        rd_ren,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_dout,

  // ---- BIST on port A ----------------------------------------------------
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_men),
    .A_WEN       (wr_wen),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bist_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_men),
    .B_WEN       (1'b0),
    .B_REN       (rd_ren),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

endmodule
