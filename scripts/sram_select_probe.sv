// ============================================================================
// sram_select_probe.sv  --  prints every change of the SRAM selects
// ============================================================================

`timescale 1ns/1ps

// A netlist keeps the RTL path below each bank and FIFO as one escaped
// name. Each use leaves a space before the pin, which ends that name. The
// netlist bench places the top's netlist as u_netlist in a wrapper.
`ifdef NETLIST
  `define BANK0_EVEN   dsirx_tb.dut.u_netlist.u_bank0.\u_sram_even.u_macro
  `define BANK0_ODD    dsirx_tb.dut.u_netlist.u_bank0.\u_sram_odd.u_macro
  `define BANK1_EVEN   dsirx_tb.dut.u_netlist.u_bank1.\u_sram_even.u_macro
  `define BANK1_ODD    dsirx_tb.dut.u_netlist.u_bank1.\u_sram_odd.u_macro
  `define BANK2_EVEN   dsirx_tb.dut.u_netlist.u_bank2.\u_sram_even.u_macro
  `define BANK2_ODD    dsirx_tb.dut.u_netlist.u_bank2.\u_sram_odd.u_macro
  `define BANK3_EVEN   dsirx_tb.dut.u_netlist.u_bank3.\u_sram_even.u_macro
  `define BANK3_ODD    dsirx_tb.dut.u_netlist.u_bank3.\u_sram_odd.u_macro
  `define FIFO_A_LO    dsirx_tb.dut.u_netlist.\u_fifo_a.u_sram_lo.u_macro
  `define FIFO_A_HI    dsirx_tb.dut.u_netlist.\u_fifo_a.u_sram_hi.u_macro
  `define FIFO_B_LO    dsirx_tb.dut.u_netlist.\u_fifo_b.u_sram_lo.u_macro
  `define FIFO_B_HI    dsirx_tb.dut.u_netlist.\u_fifo_b.u_sram_hi.u_macro
`else
  `define BANK0_EVEN   dsirx_tb.dut.u_bank0.u_sram_even.u_macro
  `define BANK0_ODD    dsirx_tb.dut.u_bank0.u_sram_odd.u_macro
  `define BANK1_EVEN   dsirx_tb.dut.u_bank1.u_sram_even.u_macro
  `define BANK1_ODD    dsirx_tb.dut.u_bank1.u_sram_odd.u_macro
  `define BANK2_EVEN   dsirx_tb.dut.u_bank2.u_sram_even.u_macro
  `define BANK2_ODD    dsirx_tb.dut.u_bank2.u_sram_odd.u_macro
  `define BANK3_EVEN   dsirx_tb.dut.u_bank3.u_sram_even.u_macro
  `define BANK3_ODD    dsirx_tb.dut.u_bank3.u_sram_odd.u_macro
  `define FIFO_A_LO    dsirx_tb.dut.u_fifo_a.u_sram_lo.u_macro
  `define FIFO_A_HI    dsirx_tb.dut.u_fifo_a.u_sram_hi.u_macro
  `define FIFO_B_LO    dsirx_tb.dut.u_fifo_b.u_sram_lo.u_macro
  `define FIFO_B_HI    dsirx_tb.dut.u_fifo_b.u_sram_hi.u_macro
`endif

module sram_select_probe;

  // ---- bank SRAMs: MEN and BIST_MEN ---------------------------------------
  wire [15:0] bank_select = {
    `BANK3_ODD .A_BIST_MEN,  `BANK3_ODD .A_MEN,  `BANK3_EVEN .A_BIST_MEN,  `BANK3_EVEN .A_MEN,
    `BANK2_ODD .A_BIST_MEN,  `BANK2_ODD .A_MEN,  `BANK2_EVEN .A_BIST_MEN,  `BANK2_EVEN .A_MEN,
    `BANK1_ODD .A_BIST_MEN,  `BANK1_ODD .A_MEN,  `BANK1_EVEN .A_BIST_MEN,  `BANK1_EVEN .A_MEN,
    `BANK0_ODD .A_BIST_MEN,  `BANK0_ODD .A_MEN,  `BANK0_EVEN .A_BIST_MEN,  `BANK0_EVEN .A_MEN
  };

  // ---- FIFO SRAMs: both ports and both BIST ports ---------------------------
  wire [15:0] fifo_select = {
    `FIFO_B_HI .B_BIST_MEN,  `FIFO_B_HI .A_BIST_MEN,  `FIFO_B_HI .B_MEN,  `FIFO_B_HI .A_MEN,
    `FIFO_B_LO .B_BIST_MEN,  `FIFO_B_LO .A_BIST_MEN,  `FIFO_B_LO .B_MEN,  `FIFO_B_LO .A_MEN,
    `FIFO_A_HI .B_BIST_MEN,  `FIFO_A_HI .A_BIST_MEN,  `FIFO_A_HI .B_MEN,  `FIFO_A_HI .A_MEN,
    `FIFO_A_LO .B_BIST_MEN,  `FIFO_A_LO .A_BIST_MEN,  `FIFO_A_LO .B_MEN,  `FIFO_A_LO .A_MEN
  };

  wire [31:0] select = {fifo_select, bank_select};

  // Bit 0 is named first.
  initial begin
    $write("SRAM_PINS");
    $write(" u_bank0.u_sram_even.A_MEN u_bank0.u_sram_even.A_BIST_MEN u_bank0.u_sram_odd.A_MEN u_bank0.u_sram_odd.A_BIST_MEN");
    $write(" u_bank1.u_sram_even.A_MEN u_bank1.u_sram_even.A_BIST_MEN u_bank1.u_sram_odd.A_MEN u_bank1.u_sram_odd.A_BIST_MEN");
    $write(" u_bank2.u_sram_even.A_MEN u_bank2.u_sram_even.A_BIST_MEN u_bank2.u_sram_odd.A_MEN u_bank2.u_sram_odd.A_BIST_MEN");
    $write(" u_bank3.u_sram_even.A_MEN u_bank3.u_sram_even.A_BIST_MEN u_bank3.u_sram_odd.A_MEN u_bank3.u_sram_odd.A_BIST_MEN");
    $write(" u_fifo_a.u_sram_lo.A_MEN u_fifo_a.u_sram_lo.B_MEN u_fifo_a.u_sram_lo.A_BIST_MEN u_fifo_a.u_sram_lo.B_BIST_MEN");
    $write(" u_fifo_a.u_sram_hi.A_MEN u_fifo_a.u_sram_hi.B_MEN u_fifo_a.u_sram_hi.A_BIST_MEN u_fifo_a.u_sram_hi.B_BIST_MEN");
    $write(" u_fifo_b.u_sram_lo.A_MEN u_fifo_b.u_sram_lo.B_MEN u_fifo_b.u_sram_lo.A_BIST_MEN u_fifo_b.u_sram_lo.B_BIST_MEN");
    $write(" u_fifo_b.u_sram_hi.A_MEN u_fifo_b.u_sram_hi.B_MEN u_fifo_b.u_sram_hi.A_BIST_MEN u_fifo_b.u_sram_hi.B_BIST_MEN");
    $write("\n");
  end

  always @(select) $display("SRAM_SELECT %0.3f %b", $realtime, select);

endmodule

bind dsirx_tb sram_select_probe u_sram_select_probe ();
