// ============================================================================
// reset_gate.sv  --  port reset hold on kit cells
// ============================================================================

module reset_gate (
  input  logic rst_n_in,
  input  logic hold,
  input  logic test_mode,
  output logic rst_n_out
);

  logic hold_active;

  // The kit has no single cell for rst_n_in && (!hold || test_mode). Two
  // instantiated cells keep the asynchronous reset net the same in the RTL
  // and in every netlist, so that synthesis and repair cannot restructure it.
  sg13g2_nor2b_1 u_hold (
    .A   (test_mode),
    .B_N (hold),
    .Y   (hold_active)
  );

  sg13g2_nor2b_1 u_gate (
    .A   (hold_active),
    .B_N (rst_n_in),
    .Y   (rst_n_out)
  );

endmodule
