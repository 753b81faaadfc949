// ============================================================================
// mbist_ctrl.sv  --  BIST sequencer over banks and CDC FIFOs
// ============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        wake,
  output logic        busy,

  // ---- datapath quiesce --------------------------------------------------
  output logic        router_stop,
  output logic        state_clear,
  output logic [1:0]  port_hold,
  input  logic [1:0]  port_ack,
  output logic [1:0]  hold_timeout,

  // ---- engines -----------------------------------------------------------
  output logic        bank_run,
  output logic        bank_select,
  input  logic [3:0]  bank_done,
  input  logic [3:0]  bank_fail,
  output logic        table_clear,
  output logic [1:0]  fifo_run,
  input  logic [1:0]  fifo_done,
  input  logic [1:0]  fifo_fail,
  output logic        fifo_clear
);

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_QUIESCE = 3'd1;
  localparam logic [2:0] ST_PASS1   = 3'd2;
  localparam logic [2:0] ST_GAP     = 3'd3;
  localparam logic [2:0] ST_PASS2   = 3'd4;
  localparam logic [2:0] ST_EXIT    = 3'd5;
  localparam logic [2:0] ST_DONE    = 3'd6;

  logic [2:0]  state;
  logic        start_seen;
  logic [5:0]  timer;
  logic [3:0]  bank_done_in;
  logic [3:0]  bank_fail_in;
  logic [1:0]  fifo_done_in;
  logic [1:0]  fifo_fail_in;
  logic [1:0]  acked;
  logic        pass1_done;
  logic        pass2_done;

  assign wake = start_seen || state != ST_IDLE;

  // ---- engine results, registered after the cross-die wires ---------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen   <= 1'b0;
      bank_done_in <= 4'h0;
      bank_fail_in <= 4'h0;
      fifo_done_in <= 2'b00;
      fifo_fail_in <= 2'b00;
    end else begin
      start_seen   <= bist_start;
      bank_done_in <= bank_done;
      bank_fail_in <= bank_fail;
      fifo_done_in <= fifo_done;
      fifo_fail_in <= fifo_fail;
    end
  end

  assign acked      = port_ack | {2{timer == 6'd63}};
  assign pass1_done = bank_done_in == 4'hF && fifo_done_in[0];
  assign pass2_done = bank_done_in == 4'hF && fifo_done_in[1];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      timer        <= 6'd0;
      busy         <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      router_stop  <= 1'b0;
      state_clear  <= 1'b0;
      port_hold    <= 2'b00;
      hold_timeout <= 2'b00;
      bank_run     <= 1'b0;
      bank_select  <= 1'b0;
      table_clear  <= 1'b0;
      fifo_run     <= 2'b00;
      fifo_clear   <= 1'b0;
    end else begin
      table_clear <= 1'b0;
      fifo_clear  <= 1'b0;
      state_clear <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (bist_start && !start_seen) begin
            busy         <= 1'b1;
            bist_fail    <= 1'b0;
            router_stop  <= 1'b1;
            port_hold    <= 2'b11;
            hold_timeout <= 2'b00;
            timer        <= 6'd0;
            state        <= ST_QUIESCE;
          end
        end

        // Each port sits in reset once its FIFO reports the write side held.
        // The line tables are cleared once the beats and releases still in
        // flight have landed, so the decoders fall silent for the whole BIST
        // and no read resumes in the gap between the passes.
        ST_QUIESCE: begin
          timer <= timer + 6'd1;
          if (timer == 6'd4) begin
            table_clear <= 1'b1;
          end
          if (acked == 2'b11 && timer > 6'd4) begin
            hold_timeout <= ~port_ack;
            bank_run     <= 1'b1;
            bank_select  <= 1'b0;
            fifo_run     <= 2'b01;
            state        <= ST_PASS1;
          end
        end

        ST_PASS1: begin
          if (pass1_done) begin
            bist_fail <= bist_fail || bank_fail_in != 4'h0 || fifo_fail_in[0];
            bank_run  <= 1'b0;
            fifo_run  <= 2'b00;
            timer     <= 6'd0;
            state     <= ST_GAP;
          end
        end

        // Let the done flags fall before the second pass starts.
        ST_GAP: begin
          timer       <= timer + 6'd1;
          bank_select <= 1'b1;
          if (timer == 6'd7) begin
            bank_run <= 1'b1;
            fifo_run <= 2'b10;
            state    <= ST_PASS2;
          end
        end

        ST_PASS2: begin
          if (pass2_done) begin
            bist_fail   <= bist_fail || bank_fail_in != 4'h0 || fifo_fail_in[1];
            bank_run    <= 1'b0;
            fifo_run    <= 2'b00;
            table_clear <= 1'b1;
            fifo_clear  <= 1'b1;
            timer       <= 6'd0;
            state       <= ST_EXIT;
          end
        end

        // Tables and FIFOs are cleared first, the router once late slot_free pulses are in.
        ST_EXIT: begin
          timer <= timer + 6'd1;
          if (timer == 6'd7) begin
            state_clear <= 1'b1;
          end
          if (timer == 6'd8) begin
            port_hold   <= 2'b00;
            router_stop <= 1'b0;
            busy        <= 1'b0;
            bist_done   <= 1'b1;
            state       <= ST_DONE;
          end
        end

        default: begin
          if (!bist_start) begin
            bist_done <= 1'b0;
            state     <= ST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
