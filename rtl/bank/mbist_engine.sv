// ============================================================================
// mbist_engine.sv  --  March C- engine for one SRAM BIST port
// ============================================================================

module mbist_engine #(
  parameter int ADDR_BITS    = 8,
  parameter int DATA_BITS    = 64,
  parameter int READ_LATENCY = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  output logic                  done,
  output logic                  fail,

  // ---- macro BIST port ---------------------------------------------------
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_BITS-1:0]  bist_addr,
  output logic [DATA_BITS-1:0]  bist_din,
  input  logic [DATA_BITS-1:0]  bist_dout
);

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements 0 to 5 run up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // down r0, with all-zero and all-one data.

  localparam logic [ADDR_BITS-1:0] ADDR_TOP = '1;

  logic                  run_q;
  logic                  busy;
  logic                  finished;
  logic [2:0]            element;
  logic                  step;
  logic [ADDR_BITS-1:0]  address;

  logic                  start;
  logic                  two_steps;
  logic                  going_down;
  logic                  op_read;
  logic                  op_value;
  logic                  address_end;
  logic                  element_end;

  assign start       = run & ~run_q;
  assign two_steps   = (element != 3'd0) & (element != 3'd5);
  assign going_down  = (element >= 3'd3);
  assign op_read     = (element != 3'd0) & ~step;
  assign op_value    = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign address_end = going_down ? (address == '0) : (address == ADDR_TOP);
  assign element_end = address_end & (step | ~two_steps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q    <= 1'b0;
      busy     <= 1'b0;
      finished <= 1'b0;
      element  <= '0;
      step     <= 1'b0;
      address  <= '0;
    end else begin
      run_q <= run;
      if (!run) begin
        busy     <= 1'b0;
        finished <= 1'b0;
      end else if (start) begin
        busy    <= 1'b1;
        element <= '0;
        step    <= 1'b0;
        address <= '0;
      end else if (busy) begin
        step <= two_steps & ~step;
        if (element_end) begin
          if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= (element >= 3'd2) ? ADDR_TOP : '0;
          end else begin
            busy     <= 1'b0;
            finished <= 1'b1;
          end
        end else if (step || !two_steps) begin
          address <= going_down ? address - ADDR_BITS'(1) : address + ADDR_BITS'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  // One register drives every data pin. On a read it holds the expected
  // value.

  logic  value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      value      <= 1'b0;
    end else begin
      bist_men <= run & busy;
      bist_wen <= run & busy & ~op_read;
      bist_ren <= run & busy & op_read;
      if (busy) begin
        bist_addr  <= address;
        value      <= op_value;
      end
    end
  end

  assign bist_din = {DATA_BITS{value}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  logic [READ_LATENCY-1:0]  delay_valid;
  logic [READ_LATENCY-1:0]  delay_value;
  logic [READ_LATENCY:0]    stage_valid;
  logic [READ_LATENCY:0]    stage_value;
  logic [DATA_BITS-1:0]     capture;
  logic [DATA_BITS-1:0]     mismatch;

  assign stage_valid = {delay_valid, bist_ren};
  assign stage_value = {delay_value, value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_value <= '0;
    end else begin
      delay_valid <= stage_valid[READ_LATENCY-1:0] & {READ_LATENCY{run}};
      delay_value <= stage_value[READ_LATENCY-1:0];
    end
  end

  // ---- capture register beside the macro -----------------------------------
  always_ff @(posedge clk) begin
    if (stage_valid[READ_LATENCY-1]) begin
      capture <= bist_dout;
    end
  end

  assign mismatch = capture ^ {DATA_BITS{stage_value[READ_LATENCY]}};

  // ---- result --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!run) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= finished & ~bist_men & ~(|stage_valid);
      if (stage_valid[READ_LATENCY] && (|mismatch)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
