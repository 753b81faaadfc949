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

  // Row r holds the word bits that feed CRC bit r.
  function automatic logic [1023:0] word_rows();
    logic [1023:0] rows;
    logic [15:0]   column;
    rows = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = advance(16'h0000, 64'd1 << bit_index);
      for (int row = 0; row < 16; row++) begin
        rows[64*row + bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] WORD_ROWS   = word_rows();
  localparam logic [15:0]   START_AHEAD = advance(16'hFFFF, 64'd0);

  logic [15:0] word_share;
  logic [15:0] word_share_next;
  logic [15:0] state_ahead;

  // Word share
  // Each CRC bit is one flat XOR of its word bits. The serial form of the
  // same function maps to a chain of about fifteen XOR gates.
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      word_share_next[row] = ^(word_data & WORD_ROWS[64*row +: 64]);
    end
  end

  // The state is kept advanced over one zero word, so the CRC of the word
  // taken in the previous cycle is a single XOR away from the registers.
  assign crc = state_ahead ^ word_share;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_share  <= '0;
      state_ahead <= START_AHEAD;
    end else begin
      word_share <= word_share_next;
      if (restart) begin
        state_ahead <= START_AHEAD;
      end else if (fold) begin
        state_ahead <= advance(crc, 64'd0);
      end
    end
  end

endmodule
