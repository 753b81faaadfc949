// ============================================================================
// gating_ungated.v  --  netlist with flops off their clock gate
// ============================================================================

// Eight flops sit behind the gate and two take the clock through a buffer,
// so 80% are gated.
module gating_ungated (clk, rst_n, enable, scan_en, d, q);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;
  wire buffered_clk;

  sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(scan_en));
  sg13g2_buf_1 u_clock_buffer (.X(buffered_clk), .A(clk));

  sg13g2_dfrbpq_1 u_flop_0 (.Q(q[0]), .CLK(gated_clk), .D(d[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_1 (.Q(q[1]), .CLK(gated_clk), .D(d[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_2 (.Q(q[2]), .CLK(gated_clk), .D(d[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_3 (.Q(q[3]), .CLK(gated_clk), .D(d[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_4 (.Q(q[4]), .CLK(gated_clk), .D(d[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_5 (.Q(q[5]), .CLK(gated_clk), .D(d[5]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_6 (.Q(q[6]), .CLK(gated_clk), .D(d[6]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_7 (.Q(q[7]), .CLK(gated_clk), .D(d[7]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_8 (.Q(q[8]), .CLK(buffered_clk), .D(d[8]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_9 (.Q(q[9]), .CLK(buffered_clk), .D(d[9]), .RESET_B(rst_n));

endmodule
