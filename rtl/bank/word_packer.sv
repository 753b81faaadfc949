// ============================================================================
// word_packer.sv  --  64-bit SRAM words to 48-bit decoder words
// ============================================================================

module word_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // ---- SRAM words in line order ------------------------------------------
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [1:0]   in_phase,
  input  logic         in_last,

  // ---- up to two decoder words a cycle -----------------------------------
  output logic         out_valid,
  output logic         out_two,
  output logic [47:0]  out_first,
  output logic [47:0]  out_second
);

  // ==========================================================================
  // Byte alignment
  // ==========================================================================

  // Three SRAM words carry four decoder words. The remainder of a word waits
  // in the hold register for the next one. A line that ends on phase 0 or 1
  // flushes its remainder as a last word padded with zeros above it.

  logic [31:0]  hold_q;
  logic [47:0]  first_word;
  logic [47:0]  second_word;
  logic         two_words;

  always_comb begin
    case (in_phase)
      2'd0: begin
        first_word  = in_data[47:0];
        second_word = {32'd0, in_data[63:48]};
        two_words   = in_last;
      end
      2'd1: begin
        first_word  = {in_data[31:0], hold_q[15:0]};
        second_word = {16'd0, in_data[63:32]};
        two_words   = in_last;
      end
      default: begin
        first_word  = {in_data[15:0], hold_q};
        second_word = in_data[63:16];
        two_words   = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_phase == 2'd0) begin
      hold_q[15:0] <= in_data[63:48];
    end
    if (in_valid && in_phase == 2'd1) begin
      hold_q <= in_data[63:32];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_two   <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      out_two   <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_two   <= in_valid & two_words;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_first  <= first_word;
      out_second <= second_word;
    end
  end

endmodule
