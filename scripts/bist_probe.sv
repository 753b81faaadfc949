// ============================================================================
// bist_probe.sv  --  BIST record of the twelve SRAMs
// ============================================================================

`timescale 1ns/1ps

// Paths as in sram_select_probe.sv: a netlist keeps the RTL path below each
// bank and FIFO as one escaped name, ended by the space before the pin.
`ifdef NETLIST
  `define BIST_DESIGN       dsirx_tb.dut.u_netlist
  `define BIST_BANK0_EVEN   dsirx_tb.dut.u_netlist.u_bank0.\u_sram_even.u_macro
  `define BIST_BANK0_ODD    dsirx_tb.dut.u_netlist.u_bank0.\u_sram_odd.u_macro
  `define BIST_BANK1_EVEN   dsirx_tb.dut.u_netlist.u_bank1.\u_sram_even.u_macro
  `define BIST_BANK1_ODD    dsirx_tb.dut.u_netlist.u_bank1.\u_sram_odd.u_macro
  `define BIST_BANK2_EVEN   dsirx_tb.dut.u_netlist.u_bank2.\u_sram_even.u_macro
  `define BIST_BANK2_ODD    dsirx_tb.dut.u_netlist.u_bank2.\u_sram_odd.u_macro
  `define BIST_BANK3_EVEN   dsirx_tb.dut.u_netlist.u_bank3.\u_sram_even.u_macro
  `define BIST_BANK3_ODD    dsirx_tb.dut.u_netlist.u_bank3.\u_sram_odd.u_macro
  `define BIST_FIFO_A_LO    dsirx_tb.dut.u_netlist.\u_fifo_a.u_sram_lo.u_macro
  `define BIST_FIFO_A_HI    dsirx_tb.dut.u_netlist.\u_fifo_a.u_sram_hi.u_macro
  `define BIST_FIFO_B_LO    dsirx_tb.dut.u_netlist.\u_fifo_b.u_sram_lo.u_macro
  `define BIST_FIFO_B_HI    dsirx_tb.dut.u_netlist.\u_fifo_b.u_sram_hi.u_macro
`else
  `define BIST_DESIGN       dsirx_tb.dut
  `define BIST_BANK0_EVEN   dsirx_tb.dut.u_bank0.u_sram_even.u_macro
  `define BIST_BANK0_ODD    dsirx_tb.dut.u_bank0.u_sram_odd.u_macro
  `define BIST_BANK1_EVEN   dsirx_tb.dut.u_bank1.u_sram_even.u_macro
  `define BIST_BANK1_ODD    dsirx_tb.dut.u_bank1.u_sram_odd.u_macro
  `define BIST_BANK2_EVEN   dsirx_tb.dut.u_bank2.u_sram_even.u_macro
  `define BIST_BANK2_ODD    dsirx_tb.dut.u_bank2.u_sram_odd.u_macro
  `define BIST_BANK3_EVEN   dsirx_tb.dut.u_bank3.u_sram_even.u_macro
  `define BIST_BANK3_ODD    dsirx_tb.dut.u_bank3.u_sram_odd.u_macro
  `define BIST_FIFO_A_LO    dsirx_tb.dut.u_fifo_a.u_sram_lo.u_macro
  `define BIST_FIFO_A_HI    dsirx_tb.dut.u_fifo_a.u_sram_hi.u_macro
  `define BIST_FIFO_B_LO    dsirx_tb.dut.u_fifo_b.u_sram_lo.u_macro
  `define BIST_FIFO_B_HI    dsirx_tb.dut.u_fifo_b.u_sram_hi.u_macro
`endif

// ---- one SRAM's BIST port ----------------------------------------------------
module bist_sram_monitor #(
  parameter string NAME = ""
) (
  input logic       clk,
  input logic       enable,
  input logic       select,
  input logic       write,
  input logic       read,
  input logic [7:0] address
);

  int       passes  = 0;
  int       cycles  = 0;
  int       selects = 0;
  int       reads   = 0;
  int       writes  = 0;
  bit [255:0] seen  = '0;
  realtime  start   = 0.0;

  task automatic print_pass(string state);
    $display("BIST_SRAM %s pass %0d %0.3f %0.3f %s cycles %0d selected %0d reads %0d writes %0d addresses %0d",
             NAME, passes, start, $realtime, state, cycles, selects, reads, writes, $countones(seen));
  endtask

  always @(posedge enable) begin
    passes  = passes + 1;
    cycles  = 0;
    selects = 0;
    reads   = 0;
    writes  = 0;
    seen    = '0;
    start   = $realtime;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      cycles = cycles + 1;
      if (select === 1'b1) begin
        selects = selects + 1;
        if (read === 1'b1) reads = reads + 1;
        if (write === 1'b1) writes = writes + 1;
        seen[address] = 1'b1;
      end
    end
  end

  always @(negedge enable) print_pass("ended");

  final begin
    if (enable === 1'b1) print_pass("open");
  end

endmodule

// ---- BIST port, port resets and planted fault ---------------------------------
module bist_probe;

  longint core_cycles = 0;

  always @(posedge dsirx_tb.core_clk) core_cycles = core_cycles + 1;

  wire [4:0] state = {`BIST_DESIGN.ppib_rst_sync, `BIST_DESIGN.ppia_rst_sync,
                      dsirx_tb.bist_fail, dsirx_tb.bist_done, dsirx_tb.bist_start};

  initial $display("BIST_PINS bist_start bist_done bist_fail ppia_rst_sync ppib_rst_sync");

  always @(state) $display("BIST_STATE %0.3f %0d %b %b %b %b %b", $realtime, core_cycles,
                           state[0], state[1], state[2], state[3], state[4]);

  // A stuck read data bit of one SRAM, asked for with +bist_fault=NAME and
  // +bist_fault_value=0 or 1. Bit 17 lies in every SRAM's word. The fault
  // is held from bist_start to bist_done only, so that the traffic around
  // the BIST reads clean data and the bench fails on bist_fail alone.
  string fault_name;
  int    fault_value = 0;
  bit    fault_bit;

  `define BIST_FAULT_PIN(name, path) \
    name: if (plant) force path .A_DOUT[17] = fault_bit; else release path .A_DOUT[17];

  task automatic fault(bit plant);
    case (fault_name)
      `BIST_FAULT_PIN("u_bank0.u_sram_even", `BIST_BANK0_EVEN)
      `BIST_FAULT_PIN("u_bank0.u_sram_odd",  `BIST_BANK0_ODD)
      `BIST_FAULT_PIN("u_bank1.u_sram_even", `BIST_BANK1_EVEN)
      `BIST_FAULT_PIN("u_bank1.u_sram_odd",  `BIST_BANK1_ODD)
      `BIST_FAULT_PIN("u_bank2.u_sram_even", `BIST_BANK2_EVEN)
      `BIST_FAULT_PIN("u_bank2.u_sram_odd",  `BIST_BANK2_ODD)
      `BIST_FAULT_PIN("u_bank3.u_sram_even", `BIST_BANK3_EVEN)
      `BIST_FAULT_PIN("u_bank3.u_sram_odd",  `BIST_BANK3_ODD)
      `BIST_FAULT_PIN("u_fifo_a.u_sram_lo",  `BIST_FIFO_A_LO)
      `BIST_FAULT_PIN("u_fifo_a.u_sram_hi",  `BIST_FIFO_A_HI)
      `BIST_FAULT_PIN("u_fifo_b.u_sram_lo",  `BIST_FIFO_B_LO)
      `BIST_FAULT_PIN("u_fifo_b.u_sram_hi",  `BIST_FIFO_B_HI)
      default: begin
        $display("BIST_FAULT unknown SRAM %s", fault_name);
        $finish(1);
      end
    endcase
  endtask

  initial begin
    if ($value$plusargs("bist_fault=%s", fault_name)) begin
      void'($value$plusargs("bist_fault_value=%d", fault_value));
      fault_bit = fault_value[0];
      @(posedge dsirx_tb.bist_start);
      fault(1'b1);
      $display("BIST_FAULT %s A_DOUT[17] stuck at %0d from %0.3f ns", fault_name, fault_bit, $realtime);
      @(posedge dsirx_tb.bist_done);
      fault(1'b0);
      $display("BIST_FAULT_END %0.3f", $realtime);
    end
  end

  // ---- the twelve SRAMs ------------------------------------------------------
  `define BIST_MONITOR(instance, name, path) \
    bist_sram_monitor #(.NAME(name)) instance ( \
      .clk     (path .A_BIST_CLK), \
      .enable  (path .A_BIST_EN), \
      .select  (path .A_BIST_MEN), \
      .write   (path .A_BIST_WEN), \
      .read    (path .A_BIST_REN), \
      .address (path .A_BIST_ADDR) \
    );

  `BIST_MONITOR(u_bank0_even, "u_bank0.u_sram_even", `BIST_BANK0_EVEN)
  `BIST_MONITOR(u_bank0_odd,  "u_bank0.u_sram_odd",  `BIST_BANK0_ODD)
  `BIST_MONITOR(u_bank1_even, "u_bank1.u_sram_even", `BIST_BANK1_EVEN)
  `BIST_MONITOR(u_bank1_odd,  "u_bank1.u_sram_odd",  `BIST_BANK1_ODD)
  `BIST_MONITOR(u_bank2_even, "u_bank2.u_sram_even", `BIST_BANK2_EVEN)
  `BIST_MONITOR(u_bank2_odd,  "u_bank2.u_sram_odd",  `BIST_BANK2_ODD)
  `BIST_MONITOR(u_bank3_even, "u_bank3.u_sram_even", `BIST_BANK3_EVEN)
  `BIST_MONITOR(u_bank3_odd,  "u_bank3.u_sram_odd",  `BIST_BANK3_ODD)
  `BIST_MONITOR(u_fifo_a_lo,  "u_fifo_a.u_sram_lo",  `BIST_FIFO_A_LO)
  `BIST_MONITOR(u_fifo_a_hi,  "u_fifo_a.u_sram_hi",  `BIST_FIFO_A_HI)
  `BIST_MONITOR(u_fifo_b_lo,  "u_fifo_b.u_sram_lo",  `BIST_FIFO_B_LO)
  `BIST_MONITOR(u_fifo_b_hi,  "u_fifo_b.u_sram_hi",  `BIST_FIFO_B_HI)

endmodule

bind dsirx_tb bist_probe u_bist_probe ();
