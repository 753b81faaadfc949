// ============================================================================
// prefetch_fifo.sv  --  decoder word queue with read reservations
// ============================================================================

module prefetch_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 48
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  // ---- reservations made when a read is granted --------------------------
  input  logic              reserve,
  input  logic              reserve_two,
  output logic              space,

  // ---- push of one or two words ------------------------------------------
  input  logic              push,
  input  logic              push_two,
  input  logic [WIDTH-1:0]  push_first,
  input  logic [WIDTH-1:0]  push_second,

  // ---- pop ---------------------------------------------------------------
  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Space accounting
  // ==========================================================================

  // Space is reserved when the SRAM read is granted, several cycles before
  // its words arrive, which keeps the queue from overflowing. A read may
  // yield two words, so one is issued only while two entries are free.

  logic [COUNT_BITS-1:0] space_q;
  logic [COUNT_BITS-1:0] space_taken;

  assign space_taken = reserve ? (reserve_two ? COUNT_BITS'(2) : COUNT_BITS'(1)) : COUNT_BITS'(0);
  assign space       = (space_q >= COUNT_BITS'(2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= COUNT_BITS'(DEPTH);
    end else if (clear) begin
      space_q <= COUNT_BITS'(DEPTH);
    end else begin
      space_q <= space_q - space_taken + COUNT_BITS'(pop);
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    write_ptr_next;
  logic [PTR_BITS-1:0]    write_ptr_after;
  logic [PTR_BITS-1:0]    read_ptr;
  logic [COUNT_BITS-1:0]  count;

  assign write_ptr_next  = (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + PTR_BITS'(1);
  assign write_ptr_after = (write_ptr_next == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_next + PTR_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= push_two ? write_ptr_after : write_ptr_next;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + PTR_BITS'(1);
      end
      count <= count + COUNT_BITS'(push) + COUNT_BITS'(push & push_two) - COUNT_BITS'(pop);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr == PTR_BITS'(i)) begin
        entry[i] <= push_first;
      end else if (push && push_two && write_ptr_next == PTR_BITS'(i)) begin
        entry[i] <= push_second;
      end
    end
  end

  assign head_valid = (count != '0);
  assign head       = entry[read_ptr];

`ifndef SYNTHESIS
  // ---- invariants ----------------------------------------------------------
  logic reset_seen;
  logic checking;

  // A random start state is not a fault, so checks begin only after a reset.
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checking   <= 1'b0;
    end else begin
      checking <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (checking && !clear) begin
      assert (32'(count) + 32'(push) + 32'(push & push_two) <= DEPTH) else $error("prefetch queue overflow");
      assert (!(pop && count == '0)) else $error("prefetch queue popped while empty");
    end
  end
`endif

endmodule
