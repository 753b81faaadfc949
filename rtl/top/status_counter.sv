// ============================================================================
// status_counter.sv  --  saturating event counter with Gray output
// ============================================================================

module status_counter #(
  parameter int LANES     = 1,
  parameter int STEP_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [STEP_BITS-1:0]       events,
  output logic [LANES-1:0][15:0]     count_gray
);

  // 0xFFFF in Gray code
  localparam logic [15:0] GRAY_FULL = 16'h8000;

  logic [LANES-1:0] full;
  logic [LANES-1:0] step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        parity;
    logic [14:0] lowest_one;
    logic [15:0] flip;

    assign full[lane] = (count_gray[lane] == GRAY_FULL);
    assign parity     = ^count_gray[lane];

    // Gray increment: even parity flips bit 0, odd parity flips the bit
    // above the lowest one.
    assign lowest_one = count_gray[lane][14:0] & (~count_gray[lane][14:0] + 15'd1);
    assign flip       = parity ? {lowest_one, 1'b0} : 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_gray[lane] <= '0;
      end else if (step[lane]) begin
        count_gray[lane] <= count_gray[lane] ^ flip;
      end
    end
  end

  // Lanes
  // Each lane steps at most once a clock, so its Gray count crosses safely,
  // and the reader adds the lanes. Events beyond two a clock wait in the
  // backlog, which at most two events a clock on average keep small.
  if (LANES == 1) begin : g_single
    assign step = events[0] & !full;
  end else begin : g_pair
    logic [3:0] backlog;
    logic [4:0] pending;
    logic [1:0] taken;

    assign pending = 5'(backlog) + 5'(events);
    assign step[0] = (pending != 5'd0) & !full[0];
    assign step[1] = (pending >= (full[0] ? 5'd1 : 5'd2)) & !full[1];
    assign taken   = 2'(step[0]) + 2'(step[1]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog <= '0;
      end else if (&full) begin
        backlog <= '0;
      end else if (pending - 5'(taken) > 5'd15) begin
        backlog <= '1;
      end else begin
        backlog <= 4'(pending - 5'(taken));
      end
    end
  end

endmodule
