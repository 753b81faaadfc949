// ============================================================================
// sram_arbiter.sv  --  bank SRAM access arbitration and pin registers
// ============================================================================

module sram_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               hold,
  input  logic               test_mode,

  // ---- write buffer head -------------------------------------------------
  input  logic               write_valid,
  input  logic [8:0]         write_addr,
  input  logic [63:0]        write_data,
  input  logic               write_high,
  output logic               write_grant,

  // ---- prefetch read -----------------------------------------------------
  input  logic               read_request,
  input  logic [8:0]         read_addr,
  input  logic               read_hit,
  input  logic [1:0]         read_phase,
  input  logic               read_last,
  output logic               read_grant,

  // ---- SRAM pins, index 0 even and 1 odd ---------------------------------
  output logic [1:0]         sram_men,
  output logic [1:0]         sram_wen,
  output logic [1:0]         sram_ren,
  output logic [1:0][7:0]    sram_addr,
  output logic [1:0][63:0]   sram_din,
  input  logic [1:0][63:0]   sram_dout,
  input  logic               capture_all,
  output logic [1:0][63:0]   sram_capture,

  // ---- read data towards the packer --------------------------------------
  output logic               data_valid,
  output logic [63:0]        data,
  output logic [1:0]         data_phase,
  output logic               data_last
);

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic        write_sram;
  logic        read_sram;
  logic        read_wants;
  logic        same_sram;
  logic [1:0]  write_go;
  logic [1:0]  read_go;

  assign write_sram = write_addr[8];
  assign read_sram  = read_addr[8];
  assign same_sram  = (write_sram == read_sram);
  assign read_wants = read_request & ~read_hit;

  // Below the high-water mark a read takes its SRAM from a write, at or
  // above it the write wins. Each SRAM still serves one access a cycle.
  assign write_grant = ~hold & write_valid & ~(read_wants & same_sram & ~write_high);
  assign read_grant  = ~hold & read_wants & ~(write_valid & same_sram & write_high);

  assign write_go[0] = write_grant & ~write_sram;
  assign write_go[1] = write_grant & write_sram;
  assign read_go[0]  = read_grant & ~read_sram;
  assign read_go[1]  = read_grant & read_sram;

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================

  logic [1:0]        men_q;
  logic [1:0]        wen_q;
  logic [1:0]        ren_q;
  logic [1:0][7:0]   addr_q;
  logic [1:0][63:0]  din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= '0;
      wen_q  <= '0;
      ren_q  <= '0;
      addr_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        men_q[s] <= write_go[s] | read_go[s];
        wen_q[s] <= write_go[s];
        ren_q[s] <= read_go[s];
        if (write_go[s]) begin
          addr_q[s] <= write_addr[7:0];
        end else if (read_go[s]) begin
          addr_q[s] <= read_addr[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write_go[s]) begin
        din_q[s] <= write_data;
      end
    end
  end

  // Test mode keeps both macros deselected while the scan chains shift.
  assign sram_men  = men_q & {2{~test_mode}};
  assign sram_wen  = wen_q;
  assign sram_ren  = ren_q;
  assign sram_addr = addr_q;
  assign sram_din  = din_q;

  // ==========================================================================
  // Read tags and data capture
  // ==========================================================================

  logic        tag1_valid;
  logic        tag1_sram;
  logic [1:0]  tag1_phase;
  logic        tag1_last;
  logic        tag2_valid;
  logic        tag2_sram;
  logic [1:0]  tag2_phase;
  logic        tag2_last;
  logic        tag3_valid;
  logic        tag3_sram;
  logic [1:0]  tag3_phase;
  logic        tag3_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      tag1_sram  <= 1'b0;
      tag2_sram  <= 1'b0;
      tag3_sram  <= 1'b0;
      tag1_phase <= '0;
      tag2_phase <= '0;
      tag3_phase <= '0;
      tag1_last  <= 1'b0;
      tag2_last  <= 1'b0;
      tag3_last  <= 1'b0;
    end else if (clear) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      tag1_valid <= read_grant;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      tag1_sram  <= read_sram;
      tag2_sram  <= tag1_sram;
      tag3_sram  <= tag2_sram;
      tag1_phase <= read_phase;
      tag2_phase <= tag1_phase;
      tag3_phase <= tag2_phase;
      tag1_last  <= read_last;
      tag2_last  <= tag1_last;
      tag3_last  <= tag2_last;
    end
  end

  // ---- capture beside the macro pins ---------------------------------------
  // Read data arrives late in the cycle at the slow corner, so each macro
  // output is registered before any logic sees it.
  logic [1:0][63:0] capture_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (capture_all || (tag2_valid && tag2_sram == 1'(s))) begin
        capture_q[s] <= sram_dout[s];
      end
    end
  end

  assign sram_capture = capture_q;

  assign data_valid = tag3_valid;
  assign data       = capture_q[tag3_sram];
  assign data_phase = tag3_phase;
  assign data_last  = tag3_last;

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
      assert ((write_go & read_go) == 2'b00) else $error("two accesses to one SRAM");
    end
  end
`endif

endmodule
