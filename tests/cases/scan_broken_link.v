// ============================================================================
// scan_broken_link.v  --  two scan chains, one with a broken link
// ============================================================================

// Chain 0 runs through four flops. In chain 1 the third flop takes its scan
// input from a tie cell instead of the second flop.
module scan_broken_link (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [4:0] chain_0;
  wire [4:0] chain_1;
  wire tie_low;

  assign chain_0[0] = scan_in[0];
  assign chain_1[0] = scan_in[1];
  assign scan_out[0] = chain_0[4];
  assign scan_out[1] = chain_1[4];

  sg13g2_tielo u_tie (.L_LO(tie_low));

  sg13g2_sdfrbpq_1 u_flop_0_0 (.Q(chain_0[1]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_0[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_0_1 (.Q(chain_0[2]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_0[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_0_2 (.Q(chain_0[3]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_0[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_0_3 (.Q(chain_0[4]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_0[3]), .SCE(scan_en));

  sg13g2_sdfrbpq_1 u_flop_1_0 (.Q(chain_1[1]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_1[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_1_1 (.Q(chain_1[2]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_1[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_1_2 (.Q(chain_1[3]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(tie_low), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop_1_3 (.Q(chain_1[4]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(chain_1[3]), .SCE(scan_en));

endmodule
