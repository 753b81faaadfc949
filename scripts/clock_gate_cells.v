// ============================================================================
// clock_gate_cells.v  --  kit clock gates for Verilator netlist runs
// ============================================================================

`timescale 1ns/1ps

// Yosys builds no model of a cell whose Liberty holds a statetable, so the
// two integrated clock gates are written here from their Liberty function.

module sg13g2_lgcp_1 (GCLK, GATE, CLK);

  output GCLK;
  input  GATE;
  input  CLK;

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);

  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
