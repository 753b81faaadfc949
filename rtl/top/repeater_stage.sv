// ============================================================================
// repeater_stage.sv  --  register stage for buses that cross the die
// ============================================================================

module repeater_stage #(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else if (load) begin
      q <= d;
    end
  end

endmodule
