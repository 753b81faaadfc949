// ============================================================================
// line_table.sv  --  line slot descriptors and slot sequencing
// ============================================================================

module line_table
  import dsirx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ---- write beats from the boundary register ----------------------------
  input  logic                  wr_valid,
  input  logic                  wr_first,
  input  logic                  wr_last,
  input  logic                  wr_lost,
  input  logic [LINE_BITS-1:0]  wr_line,
  output logic                  write_push,
  output logic [8:0]            write_addr,
  output logic                  line_done,

  // ---- release -----------------------------------------------------------
  input  logic                  release_line,
  output logic                  announce,
  output logic                  announce_sof,
  output logic                  announce_lost,

  // ---- prefetch reads ----------------------------------------------------
  input  logic                  read_space,
  output logic                  read_request,
  output logic [8:0]            read_addr,
  output logic [1:0]            read_phase,
  output logic                  read_last,
  input  logic                  read_grant,

  // ---- decoder drain -----------------------------------------------------
  output logic                  drain_active,
  output logic [7:0]            drain_last_index,
  output logic                  drain_start,
  input  logic                  drain_done,
  output logic                  slot_free
);

  // ==========================================================================
  // Slot descriptors
  // ==========================================================================

  logic [3:0]            slot_complete;
  logic [3:0]            slot_released;
  logic [3:0]            slot_lost;
  logic [3:0]            slot_read;
  logic [LINE_BITS-1:0]  slot_line        [4];
  logic [6:0]            slot_last_word   [4];
  logic [7:0]            slot_last_index  [4];

  logic [1:0]            write_slot;
  logic [1:0]            release_slot;
  logic [1:0]            prefetch_slot;
  logic [1:0]            drain_slot;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The last-index counter holds ceil(4n/3) - 1 for the n SRAM words written
  // so far, the index of the line's final decoder word. It starts from all
  // ones.

  logic [6:0]  write_word;
  logic [1:0]  write_phase;
  logic [7:0]  write_index;
  logic [6:0]  beat_word;
  logic [1:0]  beat_phase;
  logic [7:0]  beat_base;
  logic [7:0]  beat_index;
  logic        beat_data;
  logic        beat_start;
  logic        beat_end;

  assign beat_word  = wr_first ? 7'd0 : write_word;
  assign beat_phase = wr_first ? 2'd0 : write_phase;
  assign beat_base  = wr_first ? 8'hff : write_index;
  assign beat_index = beat_base + ((beat_phase == 2'd0) ? 8'd2 : 8'd1);

  assign beat_data  = wr_valid & ~wr_lost;
  assign beat_start = wr_valid & wr_first;
  assign beat_end   = wr_valid & wr_last;

  assign write_push = beat_data;
  assign write_addr = {write_slot[0], write_slot[1], beat_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word  <= '0;
      write_phase <= '0;
      write_index <= '0;
    end else if (beat_data) begin
      write_word  <= beat_word + 7'd1;
      write_phase <= (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
      write_index <= beat_index;
    end
  end

  // ==========================================================================
  // Release and prefetch sequencing
  // ==========================================================================

  logic        prefetch_active;
  logic [6:0]  read_word;
  logic [6:0]  read_remaining;
  logic [1:0]  read_phase_q;
  logic        prefetch_ready;
  logic        prefetch_skip;
  logic        prefetch_start;
  logic        free_now;

  assign announce      = release_line & slot_complete[release_slot] & ~slot_released[release_slot];
  assign announce_sof  = (slot_line[release_slot] == '0);
  assign announce_lost = slot_lost[release_slot];

  // The queue can hold several short lines, so the prefetch can come round
  // to a slot whose line is read but not yet drained. The read flag stops it
  // from reading that line again.
  assign prefetch_ready = ~prefetch_active & slot_released[prefetch_slot] & ~slot_read[prefetch_slot];
  assign prefetch_skip  = prefetch_ready & slot_lost[prefetch_slot];
  assign prefetch_start = prefetch_ready & ~slot_lost[prefetch_slot];

  assign read_request = prefetch_active & read_space;
  assign read_addr    = {prefetch_slot[0], prefetch_slot[1], read_word};
  assign read_phase   = read_phase_q;
  assign read_last    = (read_remaining == '0);

  // ---- drain side ----------------------------------------------------------
  // A lost line holds no words, so its slot is freed as soon as it is the
  // oldest one. Slots are freed strictly in order because the router reuses
  // them round robin.
  assign drain_active     = slot_released[drain_slot] & ~slot_lost[drain_slot];
  assign drain_last_index = slot_last_index[drain_slot];
  assign free_now         = (slot_released[drain_slot] & slot_lost[drain_slot]) | drain_done;

  // A line's first word waits until the prefetch queue is full or holds the
  // whole line, or until the slot two ahead, the only one in the same SRAM
  // that can still take a chunk, is complete. A chunk streamed into that
  // slot can then shut the reads out only before the line starts.
  assign drain_start = ~read_space | slot_read[drain_slot] | slot_complete[drain_slot + 2'd2];

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= '0;
      release_slot    <= '0;
      prefetch_slot   <= '0;
      drain_slot      <= '0;
      slot_complete   <= '0;
      slot_released   <= '0;
      slot_lost       <= '0;
      slot_read       <= '0;
      prefetch_active <= 1'b0;
      read_word       <= '0;
      read_remaining  <= '0;
      read_phase_q    <= '0;
      line_done       <= 1'b0;
      slot_free       <= 1'b0;
    end else if (clear) begin
      write_slot      <= '0;
      release_slot    <= '0;
      prefetch_slot   <= '0;
      drain_slot      <= '0;
      slot_complete   <= '0;
      slot_released   <= '0;
      slot_lost       <= '0;
      slot_read       <= '0;
      prefetch_active <= 1'b0;
      line_done       <= 1'b0;
      slot_free       <= 1'b0;
    end else begin
      line_done <= beat_end;
      slot_free <= free_now;

      // slot pointers
      if (beat_end) begin
        write_slot <= write_slot + 2'd1;
      end
      if (announce) begin
        release_slot <= release_slot + 2'd1;
      end
      if (free_now) begin
        drain_slot <= drain_slot + 2'd1;
      end

      // prefetch of the oldest released line
      if (prefetch_skip) begin
        prefetch_slot <= prefetch_slot + 2'd1;
      end
      if (prefetch_start) begin
        prefetch_active <= 1'b1;
        read_word       <= '0;
        read_phase_q    <= '0;
        read_remaining  <= slot_last_word[prefetch_slot];
      end
      if (read_grant) begin
        read_word      <= read_word + 7'd1;
        read_phase_q   <= (read_phase_q == 2'd2) ? 2'd0 : read_phase_q + 2'd1;
        read_remaining <= read_remaining - 7'd1;
      end
      if (read_grant && read_last) begin
        prefetch_active <= 1'b0;
        prefetch_slot   <= prefetch_slot + 2'd1;
      end

      // slot flags
      for (int s = 0; s < 4; s++) begin
        if (beat_end && write_slot == 2'(s)) begin
          slot_complete[s] <= 1'b1;
          slot_lost[s]     <= wr_lost;
        end
        if (announce && release_slot == 2'(s)) begin
          slot_released[s] <= 1'b1;
        end
        if ((prefetch_skip || (read_grant && read_last)) && prefetch_slot == 2'(s)) begin
          slot_read[s] <= 1'b1;
        end
        if (free_now && drain_slot == 2'(s)) begin
          slot_complete[s] <= 1'b0;
          slot_released[s] <= 1'b0;
          slot_lost[s]     <= 1'b0;
          slot_read[s]     <= 1'b0;
        end
      end
    end
  end

  // ---- descriptor fields ---------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_line[s]       <= '0;
        slot_last_word[s]  <= '0;
        slot_last_index[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (beat_start && write_slot == 2'(s)) begin
          slot_line[s] <= wr_line;
        end
        if (beat_end && write_slot == 2'(s)) begin
          slot_last_word[s]  <= beat_word;
          slot_last_index[s] <= beat_index;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // ---- invariants ----------------------------------------------------------
  logic reset_seen;
  logic checking;

  // A random start state is not a fault, so checks begin only after a reset.
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checking   <= 1'b0;
    end else begin
      checking <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (checking && !clear) begin
      assert (!(beat_start && slot_complete[write_slot])) else $error("chunk started in an occupied slot");
      assert (!(beat_data && slot_released[write_slot])) else $error("write to a released slot");
      assert (!(beat_start && wr_line[0] != write_slot[0])) else $error("line parity differs from slot parity");
      assert (!(beat_data && beat_word >= 7'd120)) else $error("chunk longer than 120 words");
      assert (!(release_line && !announce)) else $error("release without a complete line");
      assert (!(drain_done && !drain_active)) else $error("line drained while not released");
    end
  end
`endif

endmodule
