// ============================================================================
// dsirx_fault_tb.sv  --  SRAM faults under the top-level testbench
// ============================================================================

`timescale 1ns/1ps

// The fault bench reaches into the kit's SRAM models, so it runs on the RTL
// only, as an extra bench of the mutant and coverage checks. The fault
// modules are bound to the macro models rather than named by path, because
// the mutant check flattens the design around its macros.

module dsirx_fault_tb;

  dsirx_tb u_bench ();

endmodule

// ============================================================================
// Coupling fault
// ============================================================================

// A write that takes bit B of the aggressor address from 0 to 1 also sets
// bit B of the victim address below it, while the testbench names this SRAM
// in faulted_sram. Of the March C- elements only the downward r0,w1 reads
// the victim after that write.

package sram_fault_pkg;

  localparam int AGGRESSOR = 200;
  localparam int VICTIM    = 17;

  // SRAM number of the testbench from the instance path
  function automatic int sram_index(string path);
    string names[12] = '{"u_bank0.u_sram_even", "u_bank0.u_sram_odd", "u_bank1.u_sram_even",
                         "u_bank1.u_sram_odd",  "u_bank2.u_sram_even", "u_bank2.u_sram_odd",
                         "u_bank3.u_sram_even", "u_bank3.u_sram_odd",  "u_fifo_a.u_sram_lo",
                         "u_fifo_a.u_sram_hi",  "u_fifo_b.u_sram_lo",  "u_fifo_b.u_sram_hi"};
    foreach (names[i])
      for (int at = 0; at + names[i].len() <= path.len(); at++)
        if (path.substr(at, at + names[i].len() - 1) == names[i]) return i;
    return -1;
  endfunction

  function automatic int fault_bit(int index, int width);
    return (7 * index + 3) % width;
  endfunction

endpackage

module sram_fault_1p (
  input logic clk
);

  import sram_fault_pkg::*;

  int index;
  int position;
  bit aggressor_before = 1'b0;

  initial begin
    index    = sram_index($sformatf("%m"));
    position = fault_bit(index, 64);
    if (index < 0) $fatal(1, "%m: SRAM not known to the fault bench");
  end

  always @(negedge clk) begin
    bit now;
    now = i_SRAM_1P_behavioral_bm_bist.memory[AGGRESSOR + index][position];
    if (dsirx_fault_tb.u_bench.faulted_sram == index && now && !aggressor_before)
      i_SRAM_1P_behavioral_bm_bist.memory[VICTIM + index][position] = 1'b1;
    aggressor_before = now;
  end

endmodule

module sram_fault_2p (
  input logic clk
);

  import sram_fault_pkg::*;

  int index;
  int position;
  bit aggressor_before = 1'b0;

  initial begin
    index    = sram_index($sformatf("%m"));
    position = fault_bit(index, 32);
    if (index < 0) $fatal(1, "%m: SRAM not known to the fault bench");
  end

  always @(negedge clk) begin
    bit now;
    now = i_SRAM_2P_behavioral_bm_bist.mem_arr[AGGRESSOR + index][position];
    if (dsirx_fault_tb.u_bench.faulted_sram == index && now && !aggressor_before)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[VICTIM + index][position] = 1'b1;
    aggressor_before = now;
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_fault_1p u_fault (.clk(A_BIST_CLK));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_fault_2p u_fault (.clk(A_BIST_CLK));
