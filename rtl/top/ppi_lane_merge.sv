// ============================================================================
// ppi_lane_merge.sv  --  PPI lane deskew and merge into 64-bit words
// ============================================================================

module ppi_lane_merge (
  input  logic        clk,
  input  logic        rst_n,

  // ---- PPI pins ----------------------------------------------------------
  input  logic [63:0] ppi_data,
  input  logic [7:0]  ppi_valid,
  input  logic [3:0]  ppi_active,
  input  logic [3:0]  ppi_sync,

  // ---- merged words ------------------------------------------------------
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_bytes,
  output logic        word_first,
  output logic        word_last,
  output logic        burst_error
);

  localparam int LANES = 4;
  localparam int DEPTH = 4;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [63:0] in_data;
  logic [7:0]  in_valid;
  logic [3:0]  in_active;
  logic [3:0]  in_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data   <= '0;
      in_valid  <= '0;
      in_active <= '0;
      in_sync   <= '0;
    end else begin
      in_data   <= ppi_data;
      in_valid  <= ppi_valid;
      in_active <= ppi_active;
      in_sync   <= ppi_sync;
    end
  end

  // ==========================================================================
  // Burst control
  // ==========================================================================

  logic [3:0] started;
  logic [1:0] window;
  logic       discard;
  logic [1:0] quiet;
  logic       first_pending;

  logic [3:0] sync_now;
  logic [3:0] started_next;
  logic [3:0] lane_done;
  logic [3:0] lane_push;
  logic       all_started;
  logic       sync_late;

  assign sync_now     = in_sync & in_active & ~started;
  assign started_next = started | sync_now;
  assign lane_done    = started & ~in_active;
  assign all_started  = &started;
  assign sync_late    = (started != '0) & !all_started & (window == 2'd3) & !(&started_next);
  assign lane_push    = (started | sync_now) & in_active & {LANES{!discard}};

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  // Four entries cover a skew of three cycles: the earliest lane has pushed
  // four words when the latest pushes its first, and the pop starts one
  // cycle later while the earliest lane keeps pushing.

  logic [17:0] lane_store [LANES][DEPTH];
  logic [1:0]  write_index [LANES];
  logic [1:0]  read_index [LANES];
  logic [2:0]  lane_count [LANES];

  logic [3:0]  lane_has_word;
  logic [3:0]  lane_ready;
  logic [3:0]  lane_last;
  logic        pop;
  logic        burst_done;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_word[lane] = (lane_count[lane] != 3'd0);
      lane_ready[lane]    = lane_has_word[lane] | lane_done[lane];
      lane_last[lane]     = lane_done[lane] & (lane_count[lane] <= 3'd1);
    end
  end

  assign pop        = all_started & !discard & (&lane_ready) & (|lane_has_word);
  assign burst_done = pop & (&lane_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_index[lane] <= '0;
        read_index[lane]  <= '0;
        lane_count[lane]  <= '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          lane_store[lane][entry] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_push[lane]) begin
          lane_store[lane][write_index[lane]] <= {in_valid[2*lane+1 -: 2], in_data[16*lane +: 16]};
          write_index[lane] <= write_index[lane] + 2'd1;
        end

        if (pop & lane_has_word[lane]) begin
          read_index[lane] <= read_index[lane] + 2'd1;
        end

        if (discard | burst_done) begin
          write_index[lane] <= '0;
          read_index[lane]  <= '0;
          lane_count[lane]  <= '0;
        end else begin
          lane_count[lane] <= lane_count[lane] + 3'(lane_push[lane]) - 3'(pop & lane_has_word[lane]);
        end
      end
    end
  end

  // ---- burst state -------------------------------------------------------
  // A discarded burst ends when every lane has been active and all are idle
  // again. A lane that starts after the others have ended still belongs to
  // it, so the discard waits four idle cycles for a lane that has not started
  // yet, to avoid counting that lane as a second bad burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= '0;
      window        <= '0;
      discard       <= 1'b0;
      quiet         <= '0;
      first_pending <= 1'b0;
    end else begin
      if (!discard || in_active != '0) begin
        quiet <= '0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end

      if (discard) begin
        started <= started_next;
        if (in_active == '0 && (all_started || quiet == 2'd3)) begin
          discard <= 1'b0;
          started <= '0;
        end
      end else if (sync_late) begin
        discard <= 1'b1;
      end else if (burst_done) begin
        started <= '0;
      end else begin
        started <= started_next;
      end

      if (started == '0) begin
        window        <= 2'd1;
        first_pending <= 1'b1;
      end else if (window != 2'd3) begin
        window <= window + 2'd1;
      end

      if (pop) begin
        first_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Merged word
  // ==========================================================================

  // Byte i of the word is byte i/4 of lane i mod 4. A lane that has ended
  // early contributes invalid bytes to the final word.

  logic [63:0] merged_data;
  logic [7:0]  merged_bytes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] head;
      head = lane_store[lane][read_index[lane]];
      if (!lane_has_word[lane]) begin
        head = '0;
      end
      merged_data[8*lane +: 8]      = head[7:0];
      merged_data[8*lane + 32 +: 8] = head[15:8];
      merged_bytes[lane]            = head[16];
      merged_bytes[lane + 4]        = head[17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_data   <= '0;
      word_bytes  <= '0;
      word_first  <= 1'b0;
      word_last   <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      word_valid  <= pop;
      word_first  <= pop & first_pending;
      word_last   <= burst_done;
      burst_error <= sync_late & !discard;
      if (pop) begin
        word_data  <= merged_data;
        word_bytes <= merged_bytes;
      end
    end
  end

endmodule
