// ============================================================================
// dsirx_fault_tb.sv  --  SRAM faults under the top-level testbench
// ============================================================================

`timescale 1ns/1ps

// The fault bench reaches into the kit's SRAM models and the BIST engines,
// so it runs on the RTL only, as an extra bench of the mutant and coverage
// checks. The top-level testbench itself stays at the pins.

module dsirx_fault_tb;

  import dsirx_model_pkg::*;

  dsirx_tb u_bench ();

  // ==========================================================================
  // Coupling fault
  // ==========================================================================

  // A write that takes bit B of the aggressor address from 0 to 1 also sets
  // bit B of the victim address, which lies below it. Of the March C-
  // elements only the downward r0,w1 reads the victim after that write.

  localparam int AGGRESSOR = 200;
  localparam int VICTIM    = 17;

  function automatic int fault_bit(int index, int width);
    return (7 * index + 3) % width;
  endfunction

  bit aggressor_before[SRAM_COUNT];

  `define SRAM_FAULT(INDEX, MEMORY, WIDTH)                                           \
    always @(negedge u_bench.core_clk) begin                                          \
      bit now;                                                                        \
      now = MEMORY[AGGRESSOR + INDEX][fault_bit(INDEX, WIDTH)];                       \
      if (u_bench.faulted_sram == INDEX && now && !aggressor_before[INDEX])           \
        MEMORY[VICTIM + INDEX][fault_bit(INDEX, WIDTH)] = 1'b1;                       \
      aggressor_before[INDEX] = now;                                                  \
    end

  `define BANK_MEMORY(BANK, SRAM) u_bench.dut.BANK.SRAM.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define FIFO_MEMORY(FIFO, SRAM) u_bench.dut.FIFO.SRAM.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

  `SRAM_FAULT(0,  `BANK_MEMORY(u_bank0, u_sram_even), 64)
  `SRAM_FAULT(1,  `BANK_MEMORY(u_bank0, u_sram_odd),  64)
  `SRAM_FAULT(2,  `BANK_MEMORY(u_bank1, u_sram_even), 64)
  `SRAM_FAULT(3,  `BANK_MEMORY(u_bank1, u_sram_odd),  64)
  `SRAM_FAULT(4,  `BANK_MEMORY(u_bank2, u_sram_even), 64)
  `SRAM_FAULT(5,  `BANK_MEMORY(u_bank2, u_sram_odd),  64)
  `SRAM_FAULT(6,  `BANK_MEMORY(u_bank3, u_sram_even), 64)
  `SRAM_FAULT(7,  `BANK_MEMORY(u_bank3, u_sram_odd),  64)
  `SRAM_FAULT(8,  `FIFO_MEMORY(u_fifo_a, u_sram_lo),  32)
  `SRAM_FAULT(9,  `FIFO_MEMORY(u_fifo_a, u_sram_hi),  32)
  `SRAM_FAULT(10, `FIFO_MEMORY(u_fifo_b, u_sram_lo),  32)
  `SRAM_FAULT(11, `FIFO_MEMORY(u_fifo_b, u_sram_hi),  32)

  // ==========================================================================
  // Engine results
  // ==========================================================================

  // Each bank engine must finish twice in a BIST, once for each of its
  // SRAMs, and each FIFO engine once. Only the engine of the faulted SRAM
  // may report a failure, and it must.

  localparam int ENGINES = 6;

  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_fail;
  logic [3:0]         bank_select;

  assign engine_done = {u_bench.dut.u_fifo_b.bist_done, u_bench.dut.u_fifo_a.bist_done,
                        u_bench.dut.u_bank3.bist_done, u_bench.dut.u_bank2.bist_done,
                        u_bench.dut.u_bank1.bist_done, u_bench.dut.u_bank0.bist_done};
  assign engine_fail = {u_bench.dut.u_fifo_b.bist_fail, u_bench.dut.u_fifo_a.bist_fail,
                        u_bench.dut.u_bank3.bist_fail, u_bench.dut.u_bank2.bist_fail,
                        u_bench.dut.u_bank1.bist_fail, u_bench.dut.u_bank0.bist_fail};
  assign bank_select = {u_bench.dut.u_bank3.bist_select, u_bench.dut.u_bank2.bist_select,
                        u_bench.dut.u_bank1.bist_select, u_bench.dut.u_bank0.bist_select};

  function automatic string engine_name(int engine);
    if (engine < 4) return $sformatf("bank %0d", engine);
    return engine == 4 ? "FIFO A" : "FIFO B";
  endfunction

  bit [ENGINES-1:0] done_before;
  int               done_count[ENGINES];
  bit               start_before;
  bit               top_done_before;

  always @(negedge u_bench.core_clk) begin
    if (u_bench.bist_start === 1'b1 && !start_before)
      foreach (done_count[e]) done_count[e] = 0;

    for (int e = 0; e < ENGINES; e++) begin
      if (engine_done[e] === 1'b1 && !done_before[e]) begin
        int sram;
        bit want;
        sram = e < 4 ? 2 * e + int'(bank_select[e]) : 8 + 2 * (e - 4);
        want = e < 4 ? u_bench.faulted_sram == sram
                     : u_bench.faulted_sram == sram || u_bench.faulted_sram == sram + 1;
        done_count[e]++;
        if (engine_fail[e] !== want)
          bench_error($sformatf("%s engine fail %b at its done in the pass of %s, expected %b",
                                engine_name(e), engine_fail[e], sram_name(sram), want));
      end
    end

    if (u_bench.bist_done === 1'b1 && !top_done_before && judging) begin
      for (int e = 0; e < ENGINES; e++)
        if (done_count[e] != (e < 4 ? 2 : 1))
          bench_error($sformatf("%s engine finished %0d times in a BIST", engine_name(e), done_count[e]));
    end

    done_before     = engine_done;
    start_before    = u_bench.bist_start === 1'b1;
    top_done_before = u_bench.bist_done === 1'b1;
  end

endmodule
