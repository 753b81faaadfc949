// ============================================================================
// dsi_crc16.sv  --  DSI payload CRC-16 over 64-bit words
// ============================================================================

module dsi_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word_data,
  output logic [15:0] crc_next
);

  // The CRC is linear, so each word's share is computed a cycle ahead from
  // the data alone and the loop only folds in the 16-bit state.

  function automatic logic [15:0] advance(input logic [15:0] state, input logic [63:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = state;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      feedback = crc[0] ^ data[bit_index];
      crc      = crc >> 1;
      if (feedback) begin
        crc = crc ^ 16'h8408;
      end
    end
    return crc;
  endfunction

  logic [15:0] data_share;
  logic        share_valid;
  logic        share_first;
  logic [15:0] state;
  logic [15:0] state_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_share  <= '0;
      share_valid <= 1'b0;
      share_first <= 1'b0;
    end else begin
      share_valid <= word_valid;
      share_first <= word_first;
      if (word_valid) begin
        data_share <= advance(16'h0000, word_data);
      end
    end
  end

  assign state_in = share_first ? 16'hFFFF : state;
  assign crc_next = advance(state_in, 64'd0) ^ data_share;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 16'hFFFF;
    end else if (share_valid) begin
      state <= crc_next;
    end
  end

endmodule
