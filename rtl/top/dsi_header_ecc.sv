// ============================================================================
// dsi_header_ecc.sv  --  DSI packet header ECC check and correction
// ============================================================================

module dsi_header_ecc (
  input  logic [29:0] header,
  output logic        clean,
  output logic [23:0] corrected,
  output logic        fixed,
  output logic        uncorrectable
);

  // Syndrome column of each header bit, DI bit 0 in the lowest six bits.
  // Bits 7 and 6 of the ECC byte are not part of the code.
  localparam logic [143:0] COLUMNS = {
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        parity_only;

  always_comb begin
    syndrome = header[29:24];
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (header[bit_index]) begin
        syndrome = syndrome ^ COLUMNS[6*bit_index +: 6];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMNS[6*bit_index +: 6]);
    end
  end

  assign clean         = (syndrome == 6'd0);
  assign parity_only   = !clean & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign corrected     = header[23:0] ^ flip;
  assign fixed         = parity_only | (flip != '0);
  assign uncorrectable = !clean & !fixed;

endmodule
