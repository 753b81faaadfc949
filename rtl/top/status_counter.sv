// ============================================================================
// status_counter.sv  --  saturating event counter with Gray output
// ============================================================================

module status_counter #(
  parameter int STEP_BITS    = 1,
  parameter int BACKLOG_BITS = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] events,
  output logic [15:0]          count_gray
);

  // 0xFFFF in Gray code
  localparam logic [15:0] GRAY_FULL = 16'h8000;

  logic        full;
  logic        step;
  logic        parity;
  logic [14:0] lowest_one;
  logic [15:0] flip;

  assign full   = (count_gray == GRAY_FULL);
  assign parity = ^count_gray;

  // Gray increment: even parity flips bit 0, odd parity flips the bit
  // above the lowest one.
  assign lowest_one = count_gray[14:0] & (~count_gray[14:0] + 15'd1);
  assign flip       = parity ? {lowest_one, 1'b0} : 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else if (step) begin
      count_gray <= count_gray ^ flip;
    end
  end

  // Backlog
  if (BACKLOG_BITS == 0) begin : g_direct
    assign step = events[0] & !full;
  end else begin : g_backlog
    // Events beyond one a cycle wait here, so the output never changes by
    // more than one bit per clock.
    logic [BACKLOG_BITS-1:0] backlog;
    logic [BACKLOG_BITS:0]   backlog_sum;

    assign backlog_sum = {1'b0, backlog} + (BACKLOG_BITS+1)'(events);
    assign step        = (backlog_sum != '0) & !full;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog <= '0;
      end else if (full) begin
        backlog <= '0;
      end else if (backlog_sum[BACKLOG_BITS]) begin
        backlog <= '1;
      end else begin
        backlog <= backlog_sum[BACKLOG_BITS-1:0] - BACKLOG_BITS'(step);
      end
    end
  end

endmodule
