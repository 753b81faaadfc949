// ============================================================================
// power_ctrl.sv  --  power mode, root clock enables, lane state
// ============================================================================

module power_ctrl (
  input  logic          clk,
  input  logic          rst_n,

  // ---- lane pins, asynchronous -------------------------------------------
  input  logic [3:0]    ppia_ulps_n,
  input  logic [3:0]    ppib_ulps_n,
  input  logic [3:0]    ppia_stop,
  input  logic [3:0]    ppib_stop,
  input  logic [1:0]    port_reset_n,

  // ---- core state --------------------------------------------------------
  input  logic [1:0]    power_policy,
  input  logic [1:0]    port_absent,
  input  logic [3:0]    bank_empty,
  input  logic [3:0]    decoder_valid,
  input  logic          release_boundary,
  input  logic          bist_busy,

  // ---- results -----------------------------------------------------------
  output logic [1:0]    port_ulps,
  output logic [1:0]    port_stop,
  output logic [1:0]    port_eligible,
  output logic [1:0]    mode,
  output logic [3:0]    bank_enable,
  output logic [1:0]    fifo_enable,
  output logic          core_enable
);

  localparam logic [1:0] MODE_FULL    = 2'd0;
  localparam logic [1:0] MODE_PARTIAL = 2'd1;
  localparam logic [1:0] MODE_IDLE    = 2'd2;

  // ==========================================================================
  // Lane state
  // ==========================================================================

  logic [3:0]  ulps_n_a;
  logic [3:0]  ulps_n_b;
  logic [3:0]  stop_a;
  logic [3:0]  stop_b;
  logic [1:0]  reset_n_seen;

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'hF)) u_sync_ulps_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ppia_ulps_n),
    .q     (ulps_n_a)
  );

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'hF)) u_sync_ulps_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ppib_ulps_n),
    .q     (ulps_n_b)
  );

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'h0)) u_sync_stop_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ppia_stop),
    .q     (stop_a)
  );

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'h0)) u_sync_stop_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ppib_stop),
    .q     (stop_b)
  );

  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync_port_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_reset_n),
    .q     (reset_n_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ulps <= 2'b00;
      port_stop <= 2'b00;
    end else begin
      port_ulps[0] <= ulps_n_a == 4'h0;
      port_ulps[1] <= ulps_n_b == 4'h0;
      port_stop[0] <= stop_a == 4'hF;
      port_stop[1] <= stop_b == 4'hF;
    end
  end

  // Port A alone in ULPS keeps full load, so only idle stops its banks.
  assign port_eligible[0] = port_ulps[0] && port_ulps[1] && power_policy[1];
  assign port_eligible[1] = port_ulps[1] && (power_policy[0] || (power_policy[1] && port_ulps[0]));

  // ==========================================================================
  // Mode
  // ==========================================================================

  logic [1:0]  mode_next;
  logic        stopped_a;
  logic        stopped_b;

  logic        idle_ready;
  logic        partial_ready;
  logic [3:0]  decoder_busy;
  logic [3:0]  bank_quiet;

  // A bank's credit comes back once its last word has left the prefetch
  // queue, while up to two words still wait in the decoder port. The port's
  // valid is registered here beside the mode logic and must be low too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_busy <= 4'h0;
    end else begin
      decoder_busy <= decoder_valid;
    end
  end

  assign bank_quiet = bank_empty & ~decoder_busy;

  assign idle_ready    = port_absent == 2'b11 && port_eligible == 2'b11;
  assign partial_ready = port_absent[1] && port_eligible[1];
  assign stopped_a     = mode == MODE_IDLE;
  assign stopped_b     = mode != MODE_FULL;

  always_comb begin
    mode_next = mode;
    if ((stopped_a && !port_eligible[0]) || (stopped_b && !port_eligible[1])) begin
      if (stopped_b && port_eligible[1]) begin
        mode_next = MODE_PARTIAL;
      end else begin
        mode_next = MODE_FULL;
      end
    end else if (release_boundary) begin
      // The router's absent flags lag a gated clock by a cycle after a wake-up, so
      // eligibility is checked again here to avoid falling straight back.
      if (idle_ready && bank_quiet == 4'hF) begin
        mode_next = MODE_IDLE;
      end else if (mode == MODE_FULL && partial_ready && bank_quiet[3:2] == 2'b11) begin
        mode_next = MODE_PARTIAL;
      end
    end
  end

  // ---- wake after a port reset -------------------------------------------
  logic [5:0]  wake_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= 6'd0;
    end else if (reset_n_seen != 2'b11) begin
      wake_count <= 6'd63;
    end else if (wake_count != 6'd0) begin
      wake_count <= wake_count - 6'd1;
    end
  end

  // ==========================================================================
  // Root clock enables, registered on the free-running clock
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_FULL;
      bank_enable <= 4'hF;
      fifo_enable <= 2'b11;
      core_enable <= 1'b1;
    end else begin
      mode           <= mode_next;
      bank_enable[0] <= bist_busy || mode_next != MODE_IDLE;
      bank_enable[1] <= bist_busy || mode_next != MODE_IDLE;
      bank_enable[2] <= bist_busy || mode_next == MODE_FULL;
      bank_enable[3] <= bist_busy || mode_next == MODE_FULL;
      fifo_enable[0] <= bist_busy || mode_next != MODE_IDLE || wake_count != 6'd0;
      fifo_enable[1] <= bist_busy || mode_next == MODE_FULL || wake_count != 6'd0;
      core_enable    <= bist_busy || mode_next != MODE_IDLE || wake_count != 6'd0;
    end
  end

endmodule
