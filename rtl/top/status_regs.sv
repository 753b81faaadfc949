// ============================================================================
// status_regs.sv  --  status counters and register read port
// ============================================================================

module status_regs (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                count_a_clk,
  input  logic                count_b_clk,
  input  logic                rst_n,

  // ---- read port ---------------------------------------------------------
  input  logic [4:0]          reg_addr,
  output logic [31:0]         reg_rdata,

  // ---- port counters: Gray coded, words lost already crossed -------------
  input  logic [8:0][15:0]    port_a_count,
  input  logic [8:0][15:0]    port_b_count,
  input  logic [15:0]         port_a_words_lost,
  input  logic [15:0]         port_b_words_lost,

  // ---- state bits --------------------------------------------------------
  input  logic                bist_busy,
  input  logic [1:0]          port_ulps,
  input  logic [1:0]          port_stop,
  input  logic [1:0]          mode,
  input  logic [1:0]          hold_timeout,

  // ---- core events -------------------------------------------------------
  input  logic                line_event,
  input  logic                lost_event,
  input  logic                stall_event,
  input  logic                frame_event,
  input  logic                discard_event,
  input  logic                latency_valid,
  input  logic [5:0]          latency,

  // ---- configuration readback --------------------------------------------
  input  logic [2:0]          slice_count,
  input  logic [5:0]          chunk_div24,
  input  logic [1:0]          power_policy
);

  localparam logic [31:0] DEVICE_ID = 32'h4453_5258;

  // ==========================================================================
  // Port counters
  // ==========================================================================

  logic [8:0][15:0]  gray_a;
  logic [8:0][15:0]  gray_b;
  logic [8:0][15:0]  count_a;
  logic [8:0][15:0]  count_b;
  logic [8:0][15:0]  split_a;
  logic [8:0][15:0]  split_b;

  sync_2ff #(.WIDTH(144)) u_sync_count_a (
    .clk   (count_a_clk),
    .rst_n (rst_n),
    .d     (port_a_count),
    .q     (gray_a)
  );

  sync_2ff #(.WIDTH(144)) u_sync_count_b (
    .clk   (count_b_clk),
    .rst_n (rst_n),
    .d     (port_b_count),
    .q     (gray_b)
  );

  // Gray to binary in two halves
  // The registers hold each byte converted on its own. The low byte is
  // completed by bit 8 behind the registers, because one 16-bit prefix
  // XOR chain does not fit in a core cycle after placement.
  function automatic logic [15:0] gray_to_halves(input logic [15:0] gray);
    logic [15:0] halves;
    halves[15] = gray[15];
    halves[7]  = gray[7];
    for (int i = 6; i >= 0; i--) begin
      halves[i+8] = halves[i+9] ^ gray[i+8];
      halves[i]   = halves[i+1] ^ gray[i];
    end
    return halves;
  endfunction

  for (genvar i = 0; i < 9; i++) begin : g_count
    always_ff @(posedge count_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        split_a[i] <= 16'd0;
      end else begin
        split_a[i] <= gray_to_halves(gray_a[i]);
      end
    end

    always_ff @(posedge count_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        split_b[i] <= 16'd0;
      end else begin
        split_b[i] <= gray_to_halves(gray_b[i]);
      end
    end

    assign count_a[i] = {split_a[i][15:8], split_a[i][7:0] ^ {8{split_a[i][8]}}};
    assign count_b[i] = {split_b[i][15:8], split_b[i][7:0] ^ {8{split_b[i][8]}}};
  end

  // Lanes
  // The accepted, no-room and ignored counters come in two Gray lanes
  // (entries 0 and 1, 5 and 6, 7 and 8), whose sum saturates as one counter.
  // The sums are registered, since the adder does not fit behind the split
  // in a core cycle.
  function automatic logic [15:0] lanes_sum(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] sum;
    sum = 17'(first) + 17'(second);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [2:0][15:0]  total_a;
  logic [2:0][15:0]  total_b;

  always_ff @(posedge count_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_a <= '0;
    end else begin
      total_a[0] <= lanes_sum(count_a[0], count_a[1]);
      total_a[1] <= lanes_sum(count_a[5], count_a[6]);
      total_a[2] <= lanes_sum(count_a[7], count_a[8]);
    end
  end

  always_ff @(posedge count_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_b <= '0;
    end else begin
      total_b[0] <= lanes_sum(count_b[0], count_b[1]);
      total_b[1] <= lanes_sum(count_b[5], count_b[6]);
      total_b[2] <= lanes_sum(count_b[7], count_b[8]);
    end
  end

  // ==========================================================================
  // Core counters
  // ==========================================================================

  logic [15:0]  lines_released;
  logic [15:0]  lines_lost;
  logic [15:0]  write_stalls;
  logic [15:0]  latency_max;
  logic [15:0]  frames_released;
  logic [15:0]  records_discarded;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic event_in);
    if (event_in && value != 16'hFFFF) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_released    <= 16'd0;
      lines_lost        <= 16'd0;
      write_stalls      <= 16'd0;
      latency_max       <= 16'd0;
      frames_released   <= 16'd0;
      records_discarded <= 16'd0;
    end else begin
      lines_released    <= saturate_add(lines_released, line_event);
      lines_lost        <= saturate_add(lines_lost, lost_event);
      write_stalls      <= saturate_add(write_stalls, stall_event);
      frames_released   <= saturate_add(frames_released, frame_event);
      records_discarded <= saturate_add(records_discarded, discard_event);
      if (latency_valid && {10'd0, latency} > latency_max) begin
        latency_max <= {10'd0, latency};
      end
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      5'h00:   read_value = DEVICE_ID;
      5'h01:   read_value = {23'd0, hold_timeout[1], hold_timeout[0], port_stop[1], port_stop[0],
                             mode, port_ulps[1], port_ulps[0], bist_busy};
      5'h02:   read_value = {16'd0, total_a[0]};
      5'h03:   read_value = {16'd0, count_a[2]};
      5'h04:   read_value = {16'd0, count_a[3]};
      5'h05:   read_value = {16'd0, count_a[4]};
      5'h06:   read_value = {16'd0, total_a[1]};
      5'h07:   read_value = {16'd0, port_a_words_lost};
      5'h08:   read_value = {16'd0, total_b[0]};
      5'h09:   read_value = {16'd0, count_b[2]};
      5'h0A:   read_value = {16'd0, count_b[3]};
      5'h0B:   read_value = {16'd0, count_b[4]};
      5'h0C:   read_value = {16'd0, total_b[1]};
      5'h0D:   read_value = {16'd0, port_b_words_lost};
      5'h0E:   read_value = {16'd0, lines_released};
      5'h0F:   read_value = {16'd0, lines_lost};
      5'h10:   read_value = {16'd0, write_stalls};
      5'h11:   read_value = {16'd0, latency_max};
      5'h12:   read_value = {8'd0, 5'd0, slice_count, 2'd0, chunk_div24, 6'd0, power_policy};
      5'h13:   read_value = {16'd0, frames_released};
      5'h14:   read_value = {16'd0, total_a[2]};
      5'h15:   read_value = {16'd0, total_b[2]};
      5'h16:   read_value = {16'd0, records_discarded};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
