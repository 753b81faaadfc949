// ============================================================================
// config_regs.sv  --  in-band configuration and PPS copies
// ============================================================================

module config_regs
  import dsirx_pkg::*;
(
  input  logic                       clk,
  input  logic                       gated_clk,
  input  logic                       rst_n,

  // ---- writes from the router: port A's two, then port B's ----------------
  input  logic [3:0]                 cfg_write,
  input  logic [3:0][7:0]            cfg_address,
  input  logic [3:0][7:0]            cfg_value,
  input  logic                       pps_write,
  input  logic [3:0]                 pps_index,
  input  logic [63:0]                pps_word,
  input  logic                       pps_end,
  input  logic                       pps_switch,

  // ---- values in force ---------------------------------------------------
  output logic [LINE_BITS-1:0]       pic_height,
  output logic [5:0]                 chunk_div24,
  output logic [2:0]                 slice_count,
  output logic [1:0]                 power_policy,

  // ---- PPS read port -----------------------------------------------------
  input  logic [4:0]                 pps_addr,
  output logic [31:0]                pps_data,
  output logic [3:0]                 pps_seq
);

  localparam logic [LINE_BITS-1:0] HEIGHT_RESET = 11'd1080;

  logic [1023:0]      pending;
  logic [1023:0]      active;
  logic               received;
  logic               writing;

  // ==========================================================================
  // Values carried by a received PPS
  // ==========================================================================

  logic [15:0]  pps_height;
  logic [15:0]  pps_chunk;
  logic [6:0]   chunk_units;
  logic [14:0]  chunk_product;
  logic [5:0]   chunk_quotient;
  logic [7:0]   chunk_check;
  logic         height_ok;
  logic         chunk_ok;

  // big endian: bytes 6-7 and 20-21
  assign pps_height = {pending[55:48], pending[63:56]};
  assign pps_chunk  = {pending[167:160], pending[175:168]};

  assign height_ok = pps_height[15:11] == 5'd0 && !pps_height[0] && pps_height != 16'd0;

  // divide by 24 as a shift by 3 and a multiply by 171/512, exact up to 127
  assign chunk_units    = pps_chunk[9:3];
  assign chunk_product  = chunk_units * 8'd171;
  assign chunk_quotient = 6'(chunk_product >> 9);
  assign chunk_check    = {chunk_quotient, 1'b0} + {2'b00, chunk_quotient};
  assign chunk_ok       = pps_chunk[15:10] == 6'd0
                          && pps_chunk[2:0] == 3'd0
                          && chunk_units >= 7'd3
                          && chunk_units <= 7'd120
                          && chunk_check == {1'b0, chunk_units};

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Each write is applied after those below it, so port B's stands, and a
  // port's second write stands over its first.
  logic [3:0] chunk_write;
  logic [3:0] slice_write;
  logic [3:0] power_write;
  logic [5:0] chunk_value [4];
  logic [2:0] slice_value [4];
  logic [1:0] power_value [4];

  for (genvar w = 0; w < 4; w++) begin : g_write
    assign chunk_value[w] = cfg_value[w][5:0];
    assign slice_value[w] = cfg_value[w][2:0];
    assign power_value[w] = cfg_value[w][1:0];
    assign chunk_write[w] = cfg_write[w]
                            && cfg_address[w] == CFG_CHUNK_SIZE
                            && cfg_value[w] != 8'd0
                            && cfg_value[w] <= 8'd40;
    assign slice_write[w] = cfg_write[w]
                            && cfg_address[w] == CFG_SLICE_COUNT
                            && (cfg_value[w] == 8'd2 || cfg_value[w] == 8'd4);
    assign power_write[w] = cfg_write[w] && cfg_address[w] == CFG_POWER;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_height   <= HEIGHT_RESET;
      chunk_div24  <= 6'd40;
      slice_count  <= 3'd4;
      power_policy <= 2'b11;
    end else begin
      if (pps_end && height_ok) begin
        pic_height <= pps_height[LINE_BITS-1:0];
      end
      if (pps_end && chunk_ok) begin
        chunk_div24 <= chunk_quotient;
      end
      for (int w = 0; w < 4; w++) begin
        if (chunk_write[w]) begin
          chunk_div24 <= chunk_value[w];
        end
        if (slice_write[w]) begin
          slice_count <= slice_value[w];
        end
        if (power_write[w]) begin
          power_policy <= power_value[w];
        end
      end
    end
  end

  // ==========================================================================
  // PPS copies
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= '0;
      active   <= '0;
      received <= 1'b0;
      writing  <= 1'b0;
      pps_seq  <= 4'd0;
    end else begin
      // fixed word offsets, no variable part-select on the left
      for (int word = 0; word < 16; word++) begin
        if (pps_write && pps_index == 4'(word)) begin
          pending[word*64 +: 64] <= pps_word;
        end
      end

      if (pps_end) begin
        writing <= 1'b0;
      end else if (pps_write) begin
        writing <= 1'b1;
      end

      // A switch during a PPS write waits for the next frame.
      if (pps_switch && received && !writing) begin
        active   <= pending;
        pps_seq  <= pps_seq + 4'd1;
        received <= pps_end;
      end else if (pps_end) begin
        received <= 1'b1;
      end
    end
  end

  // ---- read port on the free-running clock -------------------------------
  logic [31:0] active_word [32];

  for (genvar w = 0; w < 32; w++) begin : g_word
    assign active_word[w] = active[32*w +: 32];
  end

  // The address is registered at the pins and the word one cycle later,
  // because the PPS store sits in the north band, far from the pps_ pins.
  logic [4:0] pps_addr_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_addr_pin <= 5'd0;
    end else begin
      pps_addr_pin <= pps_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_data <= 32'd0;
    end else begin
      pps_data <= active_word[pps_addr_pin];
    end
  end

endmodule
