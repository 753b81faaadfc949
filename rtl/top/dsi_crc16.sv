// ============================================================================
// dsi_crc16.sv  --  DSI payload CRC-16 over 64-bit words
// ============================================================================

module dsi_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] word_data,
  input  logic        restart,
  input  logic        fold,
  output logic [15:0] crc
);

  function automatic logic [15:0] advance(input logic [15:0] state, input logic [63:0] data);
    logic [15:0] value;
    logic        feedback;
    value = state;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      feedback = value[0] ^ data[bit_index];
      value    = value >> 1;
      if (feedback) begin
        value = value ^ 16'h8408;
      end
    end
    return value;
  endfunction

  logic [15:0] state;

  // The CRC is linear, so the share of the word and that of the state are
  // formed apart and the state sees only the last XOR.
  assign crc = advance(state, 64'd0) ^ advance(16'h0000, word_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 16'hFFFF;
    end else if (restart) begin
      state <= 16'hFFFF;
    end else if (fold) begin
      state <= crc;
    end
  end

endmodule
