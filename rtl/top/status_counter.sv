// ============================================================================
// status_counter.sv  --  saturating event counter with Gray output
// ============================================================================

module status_counter #(
  parameter int STEP_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] events,
  output logic [15:0]          count_gray
);

  // Events beyond one a cycle wait in a backlog, so the Gray output never
  // changes by more than one bit per clock.

  logic [7:0]  backlog;
  logic [15:0] count;
  logic [8:0]  backlog_sum;
  logic        step;

  assign backlog_sum = {1'b0, backlog} + 9'(events);
  assign step        = (backlog_sum != '0) & (count != 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog    <= '0;
      count      <= '0;
      count_gray <= '0;
    end else begin
      if (count == 16'hFFFF) begin
        backlog <= '0;
      end else if (backlog_sum[8]) begin
        backlog <= 8'hFF;
      end else begin
        backlog <= backlog_sum[7:0] - 8'(step);
      end

      if (step) begin
        count      <= count + 16'd1;
        count_gray <= (count + 16'd1) ^ ((count + 16'd1) >> 1);
      end
    end
  end

endmodule
