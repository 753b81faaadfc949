// ============================================================================
// bank_write_buffer.sv  --  write queue in front of both bank SRAMs
// ============================================================================

module bank_write_buffer #(
  parameter int ENTRIES    = 16,
  parameter int HIGH_WATER = 8,
  parameter int ADDR_BITS  = 9,
  parameter int DATA_BITS  = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ---- push from the write port ------------------------------------------
  input  logic                  push,
  input  logic [ADDR_BITS-1:0]  push_addr,
  input  logic [DATA_BITS-1:0]  push_data,

  // ---- head towards the arbiter ------------------------------------------
  input  logic                  pop,
  output logic                  head_valid,
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic [DATA_BITS-1:0]  head_data,
  output logic                  high,

  // ---- read hazard probe -------------------------------------------------
  input  logic [ADDR_BITS-1:0]  probe_addr,
  output logic                  probe_hit
);

  localparam int PTR_BITS = $clog2(ENTRIES);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [ADDR_BITS-1:0]  entry_addr  [ENTRIES];
  logic [DATA_BITS-1:0]  entry_data  [ENTRIES];
  logic [ENTRIES-1:0]    entry_valid;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && write_ptr == PTR_BITS'(i)) begin
        entry_addr[i] <= push_addr;
        entry_data[i] <= push_data;
      end
    end
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      entry_valid <= '0;
    end else if (clear) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
      end
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && write_ptr == PTR_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_ptr == PTR_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ---- head entry ----------------------------------------------------------
  assign head_valid = (count != '0);
  assign head_addr  = entry_addr[read_ptr];
  assign head_data  = entry_data[read_ptr];
  assign high       = (count >= (PTR_BITS+1)'(HIGH_WATER));

  // ==========================================================================
  // Address compare against every buffered write
  // ==========================================================================

  logic [ENTRIES-1:0] entry_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] & (entry_addr[i] == probe_addr);
    end
  end

  assign probe_hit = |entry_match;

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
    if (checking) begin
      assert (!(push && !pop && count == (PTR_BITS+1)'(ENTRIES))) else $error("write buffer overflow");
      assert (!(pop && count == '0)) else $error("write buffer popped while empty");
    end
  end
`endif

endmodule
