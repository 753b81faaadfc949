// ============================================================================
// decoder_port.sv  --  registered valid/ready port to one decoder
// ============================================================================

module decoder_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // ---- line announcements ------------------------------------------------
  input  logic         announce,
  input  logic         announce_sof,
  input  logic         announce_lost,

  // ---- prefetch queue ----------------------------------------------------
  input  logic         fifo_valid,
  input  logic [47:0]  fifo_data,
  output logic         fifo_pop,

  // ---- line being drained ------------------------------------------------
  input  logic         drain_active,
  input  logic [7:0]   drain_last_index,
  input  logic         drain_start,
  output logic         drain_done,

  // ---- decoder pins ------------------------------------------------------
  output logic [47:0]  dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_sof,
  output logic         dec_last,
  output logic         dec_line_ready,
  output logic         dec_lost
);

  // ==========================================================================
  // Queue side
  // ==========================================================================

  // The queue is popped only into an empty skid register, so dec_ready
  // reaches no further than the two output stages.

  logic [7:0]   word_index;
  logic         pop_last;
  logic         skid_valid;
  logic [47:0]  skid_data;
  logic         skid_last;
  logic         load_out;

  assign fifo_pop   = fifo_valid & drain_active & ~skid_valid & (drain_start | word_index != 8'd0);
  assign pop_last   = (word_index == drain_last_index);
  assign drain_done = fifo_pop & pop_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (clear) begin
      word_index <= '0;
    end else if (fifo_pop) begin
      word_index <= pop_last ? 8'd0 : word_index + 8'd1;
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  assign load_out = ~dec_valid | dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_data   <= '0;
      dec_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (clear) begin
      dec_valid  <= 1'b0;
      dec_data   <= '0;
      dec_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      dec_valid  <= skid_valid | fifo_pop;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        dec_data <= skid_data;
        dec_last <= skid_last;
      end else if (fifo_pop) begin
        dec_data <= fifo_data;
        dec_last <= pop_last;
      end else begin
        // Data and last fall with valid, so a bank whose clock is then
        // stopped leaves its decoder pins low.
        dec_data <= '0;
        dec_last <= 1'b0;
      end
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
      skid_data  <= fifo_data;
      skid_last  <= pop_last;
    end
  end

  // ---- line announcements --------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_line_ready <= 1'b0;
      dec_sof        <= 1'b0;
      dec_lost       <= 1'b0;
    end else begin
      dec_line_ready <= announce;
      dec_sof        <= announce & announce_sof;
      dec_lost       <= announce & announce_lost;
    end
  end

`ifndef SYNTHESIS
  // ---- invariants ----------------------------------------------------------
  logic         reset_seen;
  logic         checking;
  logic         stalled;
  logic [47:0]  stalled_data;
  logic         stalled_last;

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
    stalled      <= checking & ~clear & dec_valid & ~dec_ready;
    stalled_data <= dec_data;
    stalled_last <= dec_last;
    if (checking && !clear && stalled) begin
      assert (dec_valid && dec_data == stalled_data && dec_last == stalled_last) else $error("decoder word changed before transfer");
    end
  end
`endif

endmodule
