// ============================================================================
// flat_timing_case.v  --  two blocks in series, too slow for their clock
// ============================================================================

module flat_case_block (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire [2:0] stage;

  sg13g2_inv_1 u_inv_0 (.Y(stage[0]), .A(a));
  sg13g2_inv_1 u_inv_1 (.Y(stage[1]), .A(stage[0]));
  sg13g2_inv_1 u_inv_2 (.Y(stage[2]), .A(stage[1]));
  sg13g2_dfrbpq_1 u_flop (.Q(y), .CLK(clk), .D(stage[2]), .RESET_B(rst_n));
endmodule

module flat_case_top (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire launch;
  wire middle;

  sg13g2_dfrbpq_1 u_launch (.Q(launch), .CLK(clk), .D(d), .RESET_B(rst_n));
  flat_case_block u_block0 (.clk(clk), .rst_n(rst_n), .a(launch), .y(middle));
  flat_case_block u_block1 (.clk(clk), .rst_n(rst_n), .a(middle), .y(q));
endmodule
