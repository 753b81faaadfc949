// ============================================================================
// line_release.sv  --  in-order line release across the four banks
// ============================================================================

module line_release
  import dsirx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           stop,
  input  logic                           clear,

  // ---- line entries written by the router (router beat register) ---------
  input  logic [3:0]                     entry_valid,
  input  logic [3:0]                     entry_lost,

  // ---- banks -------------------------------------------------------------
  input  logic [3:0]                     line_done,
  output logic [3:0]                     release_line,

  // ---- frame table -------------------------------------------------------
  input  logic [1:0]                     open_frame,
  input  logic [7:0]                     frame_members,
  input  logic [4*LINE_BITS-1:0]         frame_height,
  input  logic [3:0]                     frame_four,
  output logic [1:0]                     release_frame,
  output logic                           at_boundary,

  // ---- PPS switch and status ---------------------------------------------
  output logic                           pps_switch,
  output logic                           line_event,
  output logic                           lost_event,
  output logic                           frame_event,
  output logic                           latency_valid,
  output logic [5:0]                     latency
);

  logic                   run;
  logic [3:0]             done_in;
  logic [3:0][2:0]        pending;
  logic [LINE_BITS-1:0]   release_count;
  logic [3:0]             active;
  logic [LINE_BITS-1:0]   height;
  logic                   frame_done;
  logic [3:0]             bank_ready;
  logic                   release_now;
  logic                   frame_next;
  logic [3:0]             fresh;
  logic [3:0]             fresh_released;
  logic                   start_released;
  logic                   last_released;

  assign run = !stop;

  // ==========================================================================
  // Release decision
  // ==========================================================================

  // input register beside the unit, cycle 5 of the release pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in <= 4'b0000;
    end else begin
      done_in <= line_done;
    end
  end

  assign height     = frame_height[release_frame*LINE_BITS +: LINE_BITS];
  assign frame_done = release_count >= height;
  assign frame_next = run && frame_done && release_frame != open_frame;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    if (k % 2 == 0) begin : g_even
      assign active[k] = frame_members[{release_frame, 1'(k/2)}];
    end else begin : g_odd
      assign active[k] = frame_members[{release_frame, 1'(k/2)}] && frame_four[release_frame];
    end
    assign bank_ready[k] = !active[k] || pending[k] != 3'd0 || done_in[k];
    assign fresh[k]      = active[k] && pending[k] == 3'd0 && done_in[k];
  end

  assign release_now = run && !frame_done && &bank_ready;

  // ---- done lines held by each bank --------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic taken;

    assign taken = release_now && active[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[k] <= 3'd0;
      end else if (clear) begin
        pending[k] <= 3'd0;
      end else if (done_in[k] && !taken) begin
        pending[k] <= pending[k] + 3'd1;
      end else if (!done_in[k] && taken) begin
        pending[k] <= pending[k] - 3'd1;
      end
    end
  end

  // ---- line and frame counters -------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_frame <= 2'd0;
      release_count <= '0;
    end else if (clear) begin
      release_frame <= 2'd0;
      release_count <= '0;
    end else if (frame_next) begin
      release_frame <= release_frame + 2'd1;
      release_count <= '0;
    end else if (release_now) begin
      release_count <= release_count + 11'd1;
    end
  end

  // ---- release register, cycle 6 -----------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_line   <= 4'b0000;
      fresh_released <= 4'b0000;
      start_released <= 1'b0;
      last_released  <= 1'b0;
      pps_switch     <= 1'b0;
      at_boundary    <= 1'b1;
    end else begin
      release_line   <= release_now ? active : 4'b0000;
      fresh_released <= release_now ? fresh : 4'b0000;
      start_released <= release_now && release_count == '0;
      last_released  <= release_now && release_count == height - 11'd1;
      at_boundary    <= frame_done;

      // Delayed a cycle so the active PPS changes at the edge that raises sof at the pins.
      pps_switch <= start_released;
    end
  end

  // ==========================================================================
  // Latency monitor
  // ==========================================================================

  // Each bank keeps a stamp per line it holds, taken when the router wrote the
  // line's last beat. Only the stamps of fresh banks are ever read, and those
  // are a few cycles old, so a 6-bit wrapping time base is enough.
  logic [5:0]             now;
  logic [3:0][1:0]        head;
  logic [3:0][1:0]        tail;
  logic [23:0]            age;
  logic [3:0]             head_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 6'd0;
    end else begin
      now <= now + 6'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stamp
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[k] <= 2'd0;
        tail[k] <= 2'd0;
      end else if (clear) begin
        head[k] <= 2'd0;
        tail[k] <= 2'd0;
      end else begin
        if (entry_valid[k]) begin
          tail[k] <= tail[k] + 2'd1;
        end
        if (release_line[k]) begin
          head[k] <= head[k] + 2'd1;
        end
      end
    end

    logic [23:0] stamp;
    logic [3:0]  stamp_lost;

    always_ff @(posedge clk) begin
      if (entry_valid[k]) begin
        stamp_lost[tail[k]] <= entry_lost[k];
      end

      // fixed stamp offsets, no variable part-select on the left
      for (int entry = 0; entry < 4; entry++) begin
        if (entry_valid[k] && tail[k] == 2'(entry)) begin
          stamp[6*entry +: 6] <= now;
        end
      end
    end

    assign age[6*k +: 6] = now - stamp[head[k]*6 +: 6];
    assign head_lost[k]  = stamp_lost[head[k]];
  end

  // The youngest fresh entry is the line's final chunk. Its stamp was taken in
  // cycle 1, and the pins see line_ready two cycles after this one.
  logic [5:0] youngest;
  logic       measured;

  always_comb begin
    youngest = 6'd63;
    measured = |fresh_released;
    for (int k = 0; k < 4; k++) begin
      if (fresh_released[k]) begin
        if (age[6*k +: 6] < youngest) begin
          youngest = age[6*k +: 6];
        end
        if (head_lost[k]) begin
          measured = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      latency       <= 6'd0;
      line_event    <= 1'b0;
      lost_event    <= 1'b0;
      frame_event   <= 1'b0;
    end else begin
      latency_valid <= measured;
      latency       <= (youngest > 6'd59) ? 6'd63 : youngest + 6'd4;
      line_event    <= |release_line;
      lost_event    <= |(release_line & head_lost);
      frame_event   <= last_released;
    end
  end

endmodule
