// ============================================================================
// dsi_packet_parser.sv  --  DSI packet framing, checks and FIFO records
// ============================================================================

module dsi_packet_parser
  import dsirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- merged words from the lane merge ---------------------------------
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_bytes,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        burst_error,

  // ---- configuration, taken at each VSS ---------------------------------
  input  logic [5:0]  cfg_chunk_div24,
  input  logic [2:0]  cfg_slice_count,

  // ---- CDC FIFO write side ----------------------------------------------
  input  logic        wr_accept,
  input  logic [8:0]  wr_free,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_commit,
  output logic        wr_rewind,

  // ---- status counters, Gray coded in one or two lanes --------------------
  output logic [1:0][15:0] stat_accepted,
  output logic [15:0]      stat_ecc_corrected,
  output logic [15:0]      stat_header_error,
  output logic [15:0]      stat_crc_error,
  output logic [1:0][15:0] stat_dropped_no_room,
  output logic [1:0][15:0] stat_ignored,
  output logic [15:0]      stat_words_lost
);

  // The parser takes a word a clock on every burst of the table of DSIRX
  // Ports and Registers, section 6.2, so the buffer holds only the lag of a
  // few headers taken alone.
  localparam int BUFFER_DEPTH = 8;
  localparam int LEVEL_BITS   = $clog2(BUFFER_DEPTH + 1);
  localparam int STORE_DEPTH  = BUFFER_DEPTH - 3;
  localparam int STORE_SLOTS  = STORE_DEPTH + 1;
  localparam int STORE_BITS   = $clog2(STORE_SLOTS);
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  // Only header steps can leave the buffer fuller. A written packet is
  // dropped as no room at its header when the buffer holds this many
  // words, so it never overflows on lines.
  localparam int DROP_LEVEL   = BUFFER_DEPTH - 1;

  // ---- aligner states ----------------------------------------------------
  localparam logic [1:0] STATE_HEADER  = 2'd0;
  localparam logic [1:0] STATE_PAYLOAD = 2'd1;
  localparam logic [1:0] STATE_SKIP    = 2'd2;
  localparam logic [1:0] STATE_FLUSH   = 2'd3;

  // ---- items from the aligner to the writer --------------------------------
  localparam logic [3:0] ITEM_NONE   = 4'd0;
  localparam logic [3:0] ITEM_START  = 4'd1;
  localparam logic [3:0] ITEM_DATA   = 4'd2;
  localparam logic [3:0] ITEM_END    = 4'd3;
  localparam logic [3:0] ITEM_CUT    = 4'd4;
  localparam logic [3:0] ITEM_CONFIG = 4'd5;
  localparam logic [3:0] ITEM_VSS    = 4'd6;
  localparam logic [3:0] ITEM_LOSS   = 4'd7;

  // ---- short packet taken ahead of the item ----------------------------------
  localparam logic [1:0] AHEAD_NONE   = 2'd0;
  localparam logic [1:0] AHEAD_VSS    = 2'd1;
  localparam logic [1:0] AHEAD_CONFIG = 2'd2;

  // ---- writer modes --------------------------------------------------------
  localparam logic [1:0] MODE_WRITE = 2'd0;
  localparam logic [1:0] MODE_DROP  = 2'd1;
  localparam logic [1:0] MODE_QUIET = 2'd2;

  // Every burst ends with word_last, which is all the framing needs.
  logic unused_first;
  assign unused_first = word_first;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // The aligner reads a window of three words. A store behind it refills
  // the window one word a cycle and holds the backlog of a burst.

  // Entry: data, valid bytes, last word of the burst, burst error. Plain
  // vectors are used because Icarus cannot select members of an array of
  // structures.
  localparam int ENTRY_BITS = 70;
  localparam int LAST       = 1;
  localparam int ERROR      = 0;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  entry_t                slot [3];
  logic [1:0]            slot_count;
  entry_t                store [STORE_SLOTS];
  logic [STORE_BITS-1:0] store_read;
  logic [STORE_BITS-1:0] store_write;
  logic [COUNT_BITS-1:0] store_count;
  logic [LEVEL_BITS-1:0] last_count;
  logic                  discarding;

  logic [1:0]            pop;
  logic                  discard;
  entry_t                incoming;
  entry_t                refill_entry;
  logic                  arriving;
  logic [1:0]            remaining;
  logic                  refill;
  logic                  from_store;
  logic                  to_store;
  logic                  overflow;
  logic [STORE_BITS-1:0] store_newest;
  logic [COUNT_BITS-1:0] kept_refill;
  logic                  to_store_refill;
  logic                  to_store_stay;
  logic [1:0]            lasts_out;
  logic                  write_last;
  logic                  mark_last;

  logic [63:0]           data0;
  logic [63:0]           data1;
  logic [7:0]            data2_low;
  logic [3:0]            bytes0;
  logic [3:0]            bytes1;
  logic                  last0;
  logic                  last1;
  logic                  error0;
  logic [2:0]            present;
  logic                  holds_last;
  logic [LEVEL_BITS-1:0] level;

  function automatic logic [STORE_BITS-1:0] next_index(input logic [STORE_BITS-1:0] index);
    return (index == STORE_BITS'(STORE_SLOTS - 1)) ? '0 : index + STORE_BITS'(1);
  endfunction

  // A burst error is stored as an entry without bytes, so it is handled in
  // stream order after the words ahead of it.
  assign incoming = {word_data, (word_valid ? 4'($countones(word_bytes)) : 4'd0), word_last | burst_error, burst_error};

  assign arriving     = burst_error | (word_valid & !discarding & !discard);
  assign remaining    = slot_count - pop;
  assign from_store   = (store_count != '0);
  assign refill       = (remaining != 2'd3) & (from_store | arriving);
  assign store_newest = (store_write == '0) ? STORE_BITS'(STORE_SLOTS - 1) : store_write - STORE_BITS'(1);
  assign write_last   = arriving & !overflow & incoming[LAST];
  assign mark_last    = overflow & !store[store_newest][LAST];
  assign lasts_out    = 2'((pop != 2'd0) & slot[0][LAST]) + 2'((pop == 2'd2) & slot[1][LAST]);

  // Store outcomes
  // Both outcomes of the refill are formed ahead, because the refill
  // follows from the step's consumption, the latest signal of the cycle.
  logic [STORE_BITS-1:0] read_refill;
  logic [COUNT_BITS-1:0] count_refill;
  logic [COUNT_BITS-1:0] count_stay;

  assign kept_refill     = store_count - COUNT_BITS'(from_store);
  assign to_store_refill = arriving & from_store & (kept_refill != COUNT_BITS'(STORE_DEPTH));
  assign to_store_stay   = arriving & (store_count != COUNT_BITS'(STORE_DEPTH));
  assign read_refill     = from_store ? next_index(store_read) : store_read;
  assign count_refill    = kept_refill + COUNT_BITS'(to_store_refill);
  assign count_stay      = store_count + COUNT_BITS'(to_store_stay);

  assign to_store = refill ? to_store_refill : to_store_stay;
  assign overflow = arriving & !to_store & (!refill | from_store);

  // Refill select
  // The refill source is held one-hot in registers, so no pointer decode
  // lies between the store and the window.
  logic [STORE_SLOTS:0]  pick;
  logic [STORE_SLOTS:0]  pick_next;
  logic [STORE_SLOTS:0]  pick_refill;
  logic [STORE_SLOTS:0]  pick_stay;
  logic [STORE_BITS-1:0] store_read_next;
  logic [COUNT_BITS-1:0] store_count_next;

  always_comb begin
    for (int entry = 0; entry < STORE_SLOTS; entry++) begin
      pick_refill[entry] = (count_refill != '0) & (read_refill == STORE_BITS'(entry));
      pick_stay[entry]   = (count_stay != '0) & (store_read == STORE_BITS'(entry));
    end
    pick_refill[STORE_SLOTS] = (count_refill == '0);
    pick_stay[STORE_SLOTS]   = (count_stay == '0);
  end

  assign pick_next        = refill ? pick_refill : pick_stay;
  assign store_read_next  = refill ? read_refill : store_read;
  assign store_count_next = refill ? count_refill : count_stay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= (STORE_SLOTS + 1)'(1) << STORE_SLOTS;
    end else begin
      pick <= pick_next;
    end
  end

  for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_refill
    logic [STORE_SLOTS:0] source;

    for (genvar entry = 0; entry < STORE_SLOTS; entry++) begin : g_entry
      assign source[entry] = store[entry][bit_index];
    end
    assign source[STORE_SLOTS]     = incoming[bit_index];
    assign refill_entry[bit_index] = |(source & pick);
  end

  // Window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        slot[index] <= '0;
      end
      slot_count <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (index + 32'(pop) < 32'(slot_count)) begin
          slot[index] <= slot[index + 32'(pop)];
        end else if (refill & (2'(index) == remaining)) begin
          slot[index] <= refill_entry;
        end
      end
      slot_count <= remaining + 2'(refill);
    end
  end

  // Store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STORE_SLOTS; index++) begin
        store[index] <= '0;
      end
      store_read  <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      // Every word that comes in is written to the free slot at the write
      // pointer, and only the pointer waits for the late keep decision. The
      // slot beyond the store depth keeps that write clear of held words.
      if (word_valid | burst_error) begin
        store[store_write] <= incoming;
      end
      if (to_store) begin
        store_write <= next_index(store_write);
      end

      // A full buffer ends the stored burst at its newest word, which then
      // reports a header error, and the rest of that burst is dropped.
      if (overflow) begin
        store[store_newest][LAST]  <= 1'b1;
        store[store_newest][ERROR] <= 1'b1;
      end

      store_read  <= store_read_next;
      store_count <= store_count_next;
    end
  end

  // Burst ends held
  // A burst end leaves the count a cycle after it leaves the window, which
  // keeps the step's consumption off the adder. The count then reads high
  // for a cycle, which can only store a word that could have been skipped.
  logic [1:0] lasts_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
      lasts_left <= '0;
      discarding <= 1'b0;
    end else begin
      lasts_left <= lasts_out;
      last_count <= last_count - LEVEL_BITS'(lasts_left) + LEVEL_BITS'(write_last) + LEVEL_BITS'(mark_last);

      if (word_valid & word_last) begin
        discarding <= 1'b0;
      end else if (overflow & word_valid) begin
        discarding <= 1'b1;
      end
    end
  end

  assign data0      = slot[0][69:6];
  assign data1      = slot[1][69:6];
  assign data2_low  = slot[2][13:6];
  assign bytes0     = slot[0][5:2];
  assign bytes1     = slot[1][5:2];
  assign last0      = slot[0][LAST];
  assign last1      = slot[1][LAST];
  assign error0     = slot[0][ERROR];
  assign present    = {slot_count == 2'd3, slot_count >= 2'd2, slot_count != 2'd0};
  assign holds_last = (last_count != '0);
  assign level      = LEVEL_BITS'(slot_count) + LEVEL_BITS'(store_count);

  // ==========================================================================
  // Stage 1: aligner
  // ==========================================================================

  // ---- registers -----------------------------------------------------------
  logic [3:0]  position;
  logic [1:0]  state;
  logic [16:0] left;
  logic [10:0] packet_line;
  logic        held;
  logic [23:0] held_header;
  logic        held_fixed;
  logic        held_broken;
  logic        bubble;
  logic        crc_failed;
  logic        idle;

  logic [10:0] line;
  logic        line_first;
  logic        line_open;

  logic [6:0]  live_chunk_words;
  logic        live_two_chunks;
  logic [10:0] live_packet_bytes;
  logic [6:0]  frame_chunk_words;
  logic        frame_two_chunks;
  logic [10:0] frame_packet_bytes;

  // ---- window at the current byte ----------------------------------------
  logic [135:0] window;
  logic [79:0]  aligned;
  logic [63:0]  word_now;
  logic [15:0]  crc_now;

  assign window   = {data2_low, data1, data0};
  assign aligned  = 80'(window >> {position[2:0], 3'b000});
  assign word_now = aligned[63:0];
  assign crc_now  = aligned[79:64];

  // ---- bytes known ahead ---------------------------------------------------
  logic       w1_usable;
  logic       w2_usable;
  logic [3:0] w0_end;
  logic [3:0] w0_left;
  logic [3:0] w1_bytes;
  logic [4:0] known01;
  logic [4:0] known;
  logic       final_known;
  logic       ending;

  assign w1_usable   = present[1] & !last0;
  assign w2_usable   = present[2] & w1_usable & !last1;
  assign w0_end      = last0 ? bytes0 : 4'd8;
  assign w0_left     = present[0] ? (w0_end - position) : 4'd0;
  assign w1_bytes    = w1_usable ? (last1 ? bytes1 : 4'd8) : 4'd0;
  assign known01     = {1'b0, w0_left} + {1'b0, w1_bytes};
  assign known       = known01 + 5'(w2_usable);
  assign final_known = last0 | (w1_usable & last1);
  assign ending      = present[0] & last0 & (w0_left == 4'd0);

  // ---- idle cycle ----------------------------------------------------------
  assign idle = bubble | crc_failed;

  // ---- words skipped on arrival ------------------------------------------
  // A word that lies wholly inside a skipped packet or a discarded burst is
  // not stored, so the buffer drains while a dropped packet goes by. With
  // 128 bytes or more left to skip, the word cannot reach past the packet.
  logic skipped_word;

  assign skipped_word = word_valid & !word_last & !holds_last & !idle;
  assign discard      = skipped_word & ((state == STATE_FLUSH) | ((state == STATE_SKIP) & (left[16:7] != '0)));

  // ---- header checks -------------------------------------------------------
  logic        unused_x_clean;
  logic [23:0] x_corrected;
  logic        x_fixed;
  logic        x_broken;
  logic        x_clean;
  logic        y_clean;
  logic        x_pairable;
  logic        x_single;
  logic        y_short;

  dsi_header_ecc u_ecc (
    .header        (word_now[29:0]),
    .clean         (unused_x_clean),
    .corrected     (x_corrected),
    .fixed         (x_fixed),
    .uncorrectable (x_broken)
  );

  // Header syndromes at every byte offset of the window
  // The clean flags and the short packet types are formed ahead of the
  // shifter and selected by position, which keeps the syndromes out of the
  // position loop at the cost of ten more syndrome trees.
  logic [11:0] clean_at;
  logic [7:0]  pairable_at;
  logic [7:0]  single_at;
  logic [7:0]  short_at;

  for (genvar offset = 0; offset < 12; offset++) begin : g_syndrome
    logic [23:0] unused_corrected;
    logic        unused_fixed;
    logic        unused_broken;

    dsi_header_ecc u_check (
      .header        (window[8*offset +: 30]),
      .clean         (clean_at[offset]),
      .corrected     (unused_corrected),
      .fixed         (unused_fixed),
      .uncorrectable (unused_broken)
    );
  end

  for (genvar offset = 0; offset < 8; offset++) begin : g_pairable
    logic [7:0] identifier;
    logic [3:0] behind;

    assign identifier          = window[8*offset +: 8];
    assign behind              = window[8*offset + 32 +: 4];
    assign pairable_at[offset] = (identifier[7:6] == 2'd0) &
                                 ((identifier[5:0] == DT_HSS) | (identifier[5:0] == DT_HSE) |
                                  (identifier[5:0] == DT_VSE) | (identifier[5:0] == DT_EOTP));
    assign single_at[offset]   = (identifier[3:0] < 4'h9) & !pairable_at[offset];
    assign short_at[offset]    = (behind < 4'h9);
  end

  assign x_clean    = clean_at[{1'b0, position[2:0]}];
  assign y_clean    = clean_at[{1'b0, position[2:0]} + 4'd4];
  assign x_pairable = pairable_at[position[2:0]];
  assign x_single   = single_at[position[2:0]];
  assign y_short    = short_at[position[2:0]];

  // ---- step ----------------------------------------------------------------
  logic        payload_start;
  logic [4:0]  consume;
  logic [4:0]  consume_step;
  logic        keep_end_step;
  logic [1:0]  state_next;
  logic [16:0] left_next;
  logic        hold_next;
  logic        keep_end;

  logic [3:0]  item_kind;
  logic        item_drop;
  logic        item_pixel;
  logic        item_two;
  logic [10:0] item_line;
  logic [15:0] item_value;
  logic [1:0]  item_ahead;
  logic [15:0] item_ahead_value;
  logic        event_x_accepted;
  logic        event_x_ignored;
  logic        event_accepted;
  logic        event_fixed;
  logic        event_broken;
  logic        event_ignored;

  logic [10:0] line_next;
  logic [10:0] start_line;
  logic        first_next;
  logic        open_next;
  logic        frame_load;

  always_comb begin
    logic [23:0] x_header;
    logic [23:0] header;
    logic        pair;
    logic        double;
    logic        x_hss;
    logic        x_vss;
    logic        vc0;
    logic [5:0]  dt;
    logic [15:0] count;
    logic        long_packet;
    logic        pixel_size_ok;
    logic        written;
    logic        increment;
    logic        last_word;

    consume          = '0;
    state_next       = state;
    left_next        = left;
    hold_next        = 1'b0;
    keep_end         = 1'b0;
    item_kind        = ITEM_NONE;
    item_drop        = 1'b0;
    item_pixel       = 1'b0;
    item_two         = 1'b0;
    item_line        = packet_line;
    item_value       = {(frame_two_chunks ? {frame_chunk_words, 1'b0} : {1'b0, frame_chunk_words}),
                        1'b0, frame_chunk_words};
    item_ahead       = AHEAD_NONE;
    item_ahead_value = {word_now[15:8], word_now[23:16]};
    event_x_accepted = 1'b0;
    event_x_ignored  = 1'b0;
    event_accepted   = 1'b0;
    event_fixed      = 1'b0;
    event_broken     = 1'b0;
    event_ignored    = 1'b0;
    line_next        = line;
    start_line       = line;
    first_next       = line_first;
    open_next        = line_open;
    frame_load       = 1'b0;
    payload_start    = 1'b0;

    x_header = held ? held_header : word_now[23:0];
    pair     = 1'b0;
    double   = 1'b0;
    x_hss    = 1'b0;
    x_vss    = 1'b0;
    header   = x_header;

    if (ending) begin
      // End of the burst, or a burst error entry
      if (state == STATE_PAYLOAD) begin
        item_kind = ITEM_CUT;
      end else if ((state == STATE_HEADER) & error0) begin
        event_broken = 1'b1;
      end
      state_next = STATE_HEADER;
      keep_end   = error0 & (state != STATE_HEADER) & (state != STATE_FLUSH);
    end else if (present[0]) begin
      case (state)
        STATE_HEADER: begin
          if (known < 5'd4) begin
            if (final_known) begin
              event_broken = 1'b1;
              state_next   = STATE_FLUSH;
            end
          end else if (!held & !x_clean) begin
            // Correction or rejection takes one more cycle.
            hold_next = 1'b1;
          end else if (held & held_broken) begin
            event_broken = 1'b1;
            state_next   = STATE_FLUSH;
          end else begin
            // A clean HSS, HSE, VSE or EoTp writes nothing, so the header
            // after it is taken in the same cycle. Any other short packet
            // is taken ahead of a clean short packet behind it, which keeps
            // pace with two short packets a word.
            pair   = !held & x_pairable & (known >= 5'd8) & y_clean;
            double = !held & x_single & y_short & (known >= 5'd8) & y_clean;
            x_hss  = pair & (x_header[5:0] == DT_HSS);
            x_vss  = double & (x_header[7:0] == {2'd0, DT_VSS});
            header = (pair | double) ? word_now[55:32] : x_header;

            event_x_accepted = pair | x_vss;
            event_fixed      = held & held_fixed;
            consume          = (pair | double) ? 5'd8 : 5'd4;

            // The short packet ahead
            if (double) begin
              if (x_vss) begin
                item_ahead = AHEAD_VSS;
              end else if (x_header[7:0] == {2'd0, DT_GENERIC_WR2}) begin
                item_ahead = AHEAD_CONFIG;
              end else begin
                event_x_ignored = 1'b1;
              end
            end

            vc0           = (header[7:6] == 2'd0);
            dt            = header[5:0];
            count         = header[23:8];
            long_packet   = (dt[3:0] >= 4'h9);
            pixel_size_ok = (count == {5'd0, frame_packet_bytes});
            written       = vc0 & (((dt == DT_PIXEL_STREAM) & pixel_size_ok) | ((dt == DT_PPS) & (count == 16'd128)));

            // Line numbering
            increment  = line_open & (x_hss | (vc0 & (dt == DT_HSS)) | (vc0 & (dt == DT_PIXEL_STREAM) & !line_first));
            start_line = line + 11'(increment);
            line_next  = start_line;
            if (x_hss) begin
              open_next = 1'b0;
            end

            if (!vc0) begin
              event_ignored = 1'b1;
            end else begin
              case (dt)
                DT_VSS: begin
                  item_kind      = ITEM_VSS;
                  event_accepted = 1'b1;
                  line_next      = '0;
                  first_next     = 1'b1;
                  open_next      = 1'b0;
                  frame_load     = 1'b1;
                end
                DT_HSS: begin
                  event_accepted = 1'b1;
                  open_next      = 1'b0;
                end
                DT_VSE, DT_HSE, DT_EOTP, DT_NULL, DT_BLANKING: begin
                  event_accepted = 1'b1;
                end
                DT_GENERIC_WR2: begin
                  item_kind  = ITEM_CONFIG;
                  item_value = {count[7:0], count[15:8]};
                end
                DT_PPS: begin
                  event_ignored = !written;
                end
                DT_PIXEL_STREAM: begin
                  first_next = 1'b0;
                  open_next  = 1'b1;
                  if (!written) begin
                    item_kind     = ITEM_LOSS;
                    item_pixel    = 1'b1;
                    item_line     = start_line;
                    item_value    = 16'((17'(count) + 17'd7) >> 3);
                    event_ignored = 1'b1;
                  end
                end
                default: begin
                  event_ignored = 1'b1;
                end
              endcase
            end

            if (written) begin
              item_kind     = ITEM_START;
              item_drop     = (level >= LEVEL_BITS'(DROP_LEVEL));
              item_pixel    = (dt == DT_PIXEL_STREAM);
              item_two      = (dt == DT_PIXEL_STREAM) & frame_two_chunks;
              item_line     = start_line;
              payload_start = 1'b1;
            end

            // A VSS ahead sets line 0, which the short packet behind it
            // cannot move. No long packet shares its step, so the start
            // line of a packet never waits for this.
            if (x_vss) begin
              line_next  = '0;
              first_next = 1'b1;
              open_next  = 1'b0;
              frame_load = 1'b1;
            end

            if (long_packet) begin
              state_next = (written & !item_drop) ? STATE_PAYLOAD : STATE_SKIP;
              left_next  = 17'(count) + 17'd2;
            end
          end

        end

        STATE_PAYLOAD: begin
          last_word = (left == 17'd10);
          if (known >= (last_word ? 5'd10 : 5'd8)) begin
            item_kind  = last_word ? ITEM_END : ITEM_DATA;
            item_value = crc_now;
            consume    = last_word ? 5'd10 : 5'd8;
            left_next  = left - 17'd8;
            if (last_word) begin
              state_next = STATE_HEADER;
            end
          end else if (final_known) begin
            consume = known01;
          end
        end

        STATE_SKIP: begin
          if (left <= 17'(known01)) begin
            consume    = left[4:0];
            state_next = STATE_HEADER;
          end else begin
            consume   = known01;
            left_next = left - 17'(known01);
          end
        end

        default: begin
          consume = known01;
        end
      endcase
    end

    // A word not stored shortens the skip, also when nothing is buffered.
    if (discard & (state == STATE_SKIP)) begin
      left_next = left_next - 17'd8;
    end

    // An uncorrectable header after line 0 opens a line, and in a gap
    // between lines it is taken as the loss of that line. Before line 0 it
    // changes nothing, because it cannot be told from a blanking HSS.
    if (event_broken & !line_first) begin
      open_next = 1'b1;
      if (!line_open) begin
        item_kind  = ITEM_LOSS;
        item_pixel = 1'b1;
        item_line  = line;
        item_value = '0;
      end
    end

    // A failed packet end leaves the writer one free cycle for its loss
    // record. The step is dropped here, after it is formed, so the late CRC
    // verdict only selects between finished results.
    consume_step  = consume;
    keep_end_step = keep_end;

    if (idle) begin
      consume          = '0;
      state_next       = state;
      left_next        = left;
      hold_next        = 1'b0;
      keep_end         = 1'b0;
      item_kind        = ITEM_NONE;
      item_drop        = 1'b0;
      item_pixel       = 1'b0;
      item_two         = 1'b0;
      item_line        = packet_line;
      item_value       = {(frame_two_chunks ? {frame_chunk_words, 1'b0} : {1'b0, frame_chunk_words}),
                          1'b0, frame_chunk_words};
      item_ahead       = AHEAD_NONE;
      event_x_accepted = 1'b0;
      event_x_ignored  = 1'b0;
      event_accepted   = 1'b0;
      event_fixed      = 1'b0;
      event_broken     = 1'b0;
      event_ignored    = 1'b0;
      line_next        = line;
      first_next       = line_first;
      open_next        = line_open;
      frame_load       = 1'b0;
      payload_start    = 1'b0;
    end
  end

  // ---- buffer position -----------------------------------------------------
  // Both outcomes are formed and the idle cycle picks one, which keeps the
  // CRC verdict off the window shift controls.
  function automatic logic [5:0] advance(input logic [3:0] start, input logic [4:0] step, input logic at_end,
                                         input logic hold_end, input logic first_last, input logic second_last);
    logic [4:0] reach;
    reach = {1'b0, start} + step;
    if (at_end) begin
      return hold_end ? {2'd0, start} : {2'd1, 4'd0};
    end else if (first_last | (reach < 5'd8)) begin
      return {2'd0, reach[3:0]};
    end else if ((reach >= 5'd16) & !second_last) begin
      return {2'd2, 4'(reach - 5'd16)};
    end else begin
      return {2'd1, 4'(reach - 5'd8)};
    end
  endfunction

  logic [3:0] position_next;
  logic [5:0] advance_step;
  logic [5:0] advance_idle;

  assign advance_step         = advance(position, consume_step, ending, keep_end_step, last0, last1);
  assign advance_idle         = advance(position, 5'd0, ending, 1'b0, last0, last1);
  assign {pop, position_next} = idle ? advance_idle : advance_step;

  // ---- configuration -------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_chunk_words  <= 7'd120;
      live_two_chunks   <= 1'b1;
      live_packet_bytes <= 11'd1920;
    end else begin
      live_chunk_words  <= 7'({cfg_chunk_div24, 1'b0} + {1'b0, cfg_chunk_div24});
      live_two_chunks   <= (cfg_slice_count != 3'd2);
      live_packet_bytes <= (cfg_slice_count != 3'd2) ? 11'(cfg_chunk_div24 * 48) : 11'(cfg_chunk_div24 * 24);
    end
  end

  // ---- aligner registers ---------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position           <= '0;
      state              <= STATE_HEADER;
      left               <= '0;
      packet_line        <= '0;
      held               <= 1'b0;
      bubble             <= 1'b0;
      held_header        <= '0;
      held_fixed         <= 1'b0;
      held_broken        <= 1'b0;
      line               <= '0;
      line_first         <= 1'b1;
      line_open          <= 1'b0;
      frame_chunk_words  <= 7'd120;
      frame_two_chunks   <= 1'b1;
      frame_packet_bytes <= 11'd1920;
    end else begin
      position   <= position_next;
      state      <= state_next;
      left       <= left_next;
      line       <= line_next;
      line_first <= first_next;
      line_open  <= open_next;

      held        <= hold_next;
      bubble      <= (item_kind == ITEM_CUT);
      held_header <= x_corrected;
      held_fixed  <= x_fixed;
      held_broken <= x_broken;

      if (frame_load) begin
        frame_chunk_words  <= live_chunk_words;
        frame_two_chunks   <= live_two_chunks;
        frame_packet_bytes <= live_packet_bytes;
      end

      if (payload_start) begin
        packet_line <= start_line;
      end
    end
  end

  // ==========================================================================
  // Stage 2: FIFO writer
  // ==========================================================================

  logic [3:0]  s2_kind;
  logic        s2_drop;
  logic        s2_pixel;
  logic        s2_two;
  logic [10:0] s2_line;
  logic [15:0] s2_value;
  logic [1:0]  s2_ahead;
  logic [15:0] s2_ahead_value;
  logic [63:0] s2_data;
  logic        s2_x_accepted;
  logic        s2_x_ignored;
  logic        s2_accepted;
  logic        s2_fixed;
  logic        s2_broken;
  logic        s2_ignored;
  logic        s2_crc_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_kind        <= ITEM_NONE;
      s2_drop        <= 1'b0;
      s2_pixel       <= 1'b0;
      s2_two         <= 1'b0;
      s2_line        <= '0;
      s2_value       <= '0;
      s2_ahead       <= AHEAD_NONE;
      s2_ahead_value <= '0;
      s2_data        <= '0;
      s2_x_accepted  <= 1'b0;
      s2_x_ignored   <= 1'b0;
      s2_accepted    <= 1'b0;
      s2_fixed       <= 1'b0;
      s2_broken      <= 1'b0;
      s2_ignored     <= 1'b0;
    end else begin
      s2_kind        <= item_kind;
      s2_drop        <= item_drop;
      s2_pixel       <= item_pixel;
      s2_two         <= item_two;
      s2_line        <= item_line;
      s2_value       <= item_value;
      s2_ahead       <= item_ahead;
      s2_ahead_value <= item_ahead_value;
      s2_data        <= word_now;
      s2_x_accepted  <= event_x_accepted;
      s2_x_ignored   <= event_x_ignored;
      s2_accepted    <= event_accepted;
      s2_fixed       <= event_fixed;
      s2_broken      <= event_broken;
      s2_ignored     <= event_ignored;
    end
  end

  // ---- payload CRC ---------------------------------------------------------
  // The CRC runs one cycle behind the aligner, on the words as they enter
  // stage 2. A bad CRC then idles the aligner in the same cycle that a
  // registered verdict would have.
  logic [15:0] crc_value;

  dsi_crc16 u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .word_data (word_now),
    .restart   (s2_kind == ITEM_START),
    .fold      ((s2_kind == ITEM_DATA) | (s2_kind == ITEM_END)),
    .crc       (crc_value)
  );

  assign s2_crc_good = (crc_value == s2_value);
  assign crc_failed  = (s2_kind == ITEM_END) & !s2_crc_good;

  logic        synced;
  logic        accept_seen;
  logic        open;
  logic [1:0]  mode;
  logic        open_pixel;
  logic [10:0] open_line;
  logic [7:0]  open_words;
  logic        loss_pending;
  logic [10:0] loss_first;
  logic [10:0] loss_count;
  logic [10:0] loss_end;
  logic        vss_pending;
  logic        vss_older;

  logic        write_now;
  logic [63:0] write_data;
  logic        commit_now;
  logic        rewind_now;
  logic        synced_next;
  logic        open_next_w;
  logic [1:0]  mode_next;
  logic        open_pixel_next;
  logic [10:0] open_line_next;
  logic [7:0]  open_words_next;
  logic        loss_pending_next;
  logic [10:0] loss_first_next;
  logic [10:0] loss_count_next;
  logic [10:0] loss_end_next;
  logic        vss_pending_next;
  logic        vss_older_next;
  logic [1:0]  count_accepted;
  logic [1:0]  count_no_room;
  logic        count_crc;
  logic [15:0] words_lost_add;

  always_comb begin
    logic        reserve_room;
    logic        room;
    logic        quiet;
    logic [1:0]  mode_now;
    logic        waiting;
    logic        loss_event;
    logic [10:0] loss_line;
    logic [15:0] loss_words;
    logic [63:0] chunk_record;
    logic        short_step;
    logic        first_vss;
    logic        first_config;
    logic        second_vss;
    logic        second_config;
    logic        first_quiet;
    logic        second_quiet;
    logic        keep_first;
    logic        keep_second;
    logic [3:0]  first_tag;
    logic [3:0]  second_tag;
    logic [15:0] first_value;
    logic [15:0] second_value;

    write_now         = 1'b0;
    commit_now        = 1'b0;
    rewind_now        = 1'b0;
    synced_next       = synced & !(accept_seen & !wr_accept);
    open_next_w       = open;
    open_pixel_next   = open_pixel;
    open_line_next    = open_line;
    open_words_next   = open_words;
    loss_pending_next = loss_pending;
    loss_first_next   = loss_first;
    loss_count_next   = loss_count;
    loss_end_next     = loss_end;
    vss_pending_next  = vss_pending;
    vss_older_next    = vss_older;
    count_accepted    = 2'd0;
    count_no_room     = 2'd0;
    count_crc         = 1'b0;
    words_lost_add    = '0;
    loss_event        = 1'b0;

    // The lost line and its words follow from the item alone, so the merge
    // compare does not wait for the room checks.
    case (s2_kind)
      ITEM_START: begin
        loss_line  = s2_line;
        loss_words = {8'd0, s2_value[15:8]};
      end
      ITEM_LOSS: begin
        loss_line  = s2_line;
        loss_words = s2_value;
      end
      default: begin
        loss_line  = open_line;
        loss_words = {8'd0, open_words};
      end
    endcase

    // Loss and VSS records keep two entries in reserve. The thresholds are
    // applied to wr_free directly, one higher while a write is in flight, to
    // keep a subtraction off the path. A count of 0 with a write in flight
    // passes, as the 9-bit difference did.
    if (wr_valid) begin
      reserve_room = wr_accept & (wr_free != 9'd1);
      room         = wr_accept & ((wr_free >= 9'd4) | (wr_free == 9'd0));
    end else begin
      reserve_room = wr_accept & (wr_free != 9'd0);
      room         = wr_accept & (wr_free >= 9'd3);
    end
    quiet        = !synced | !wr_accept;

    // A packet that is being written when the FIFO stops accepting (a core
    // reset) goes on as a quiet one, so it is counted as usual and causes no
    // drop or loss. A loss still waiting then belongs to the old frame and is
    // dropped, because nothing is written before the next VSS.
    mode_now  = (open & (mode == MODE_WRITE) & !wr_accept) ? MODE_QUIET : mode;
    mode_next = mode_now;
    if (accept_seen & !wr_accept) begin
      loss_pending_next = 1'b0;
    end

    // A packet start or configuration write that meets a waiting record is
    // dropped as no room, because the record must go first and the item
    // stream cannot wait.
    waiting      = reserve_room & (vss_pending | loss_pending);

    chunk_record = {REC_CHUNK, 1'b0, s2_line, 2'd0, s2_two, 38'd0, s2_value[6:0]};
    write_data   = s2_data;

    case (s2_kind)
      ITEM_START: begin
        open_next_w     = 1'b1;
        open_pixel_next = s2_pixel;
        open_line_next  = s2_line;
        open_words_next = s2_value[15:8];
        write_data      = s2_pixel ? chunk_record : {REC_PPS, 60'd0};
        if (s2_drop) begin
          open_next_w   = 1'b0;
          count_no_room = 2'd1;
          loss_event    = s2_pixel & !quiet;
        end else if (quiet) begin
          mode_next = MODE_QUIET;
        end else if (room & !waiting) begin
          mode_next = MODE_WRITE;
          write_now = 1'b1;
        end else begin
          mode_next     = MODE_DROP;
          count_no_room = 2'd1;
          loss_event    = s2_pixel;
        end
      end

      ITEM_DATA: begin
        if (open & (mode_now == MODE_WRITE)) begin
          if (room) begin
            write_now = 1'b1;
          end else begin
            mode_next     = MODE_DROP;
            rewind_now    = 1'b1;
            count_no_room = 2'd1;
            loss_event    = open_pixel;
          end
        end
      end

      ITEM_END, ITEM_CUT: begin
        open_next_w = 1'b0;
        if ((s2_kind == ITEM_END) & s2_crc_good) begin
          if (mode_now == MODE_QUIET) begin
            count_accepted = 2'd1;
          end else if (mode_now == MODE_WRITE) begin
            if (room) begin
              write_now      = 1'b1;
              commit_now     = 1'b1;
              count_accepted = 2'd1;
            end else begin
              rewind_now    = 1'b1;
              count_no_room = 2'd1;
              loss_event    = open_pixel;
            end
          end
        end else if (mode_now != MODE_DROP) begin
          rewind_now = (mode_now == MODE_WRITE);
          count_crc  = 1'b1;
          loss_event = open_pixel & (mode_now == MODE_WRITE);
        end
      end

      ITEM_LOSS: begin
        loss_event = !quiet;
      end

      default: begin
      end
    endcase

    // Short packets
    // A VSS or configuration write taken ahead shares its step and its FIFO
    // entry with the VSS or configuration write behind it, the first in the
    // high tag. A VSS ahead syncs the write side for the packet behind it.
    first_vss     = (s2_ahead == AHEAD_VSS);
    first_config  = (s2_ahead == AHEAD_CONFIG);
    second_vss    = (s2_kind == ITEM_VSS);
    second_config = (s2_kind == ITEM_CONFIG);
    short_step    = first_vss | first_config | second_vss | second_config;
    first_quiet   = !synced | !wr_accept;
    second_quiet  = !(synced | first_vss) | !wr_accept;
    keep_first    = first_vss | (first_config & !first_quiet);
    keep_second   = second_vss | (second_config & !second_quiet);
    first_tag     = first_vss ? REC_VSS : REC_CONFIG;
    second_tag    = second_vss ? REC_VSS : REC_CONFIG;
    first_value   = first_config ? s2_ahead_value : 16'd0;
    second_value  = second_config ? s2_value : 16'd0;

    if (short_step) begin
      if (first_vss | second_vss) begin
        synced_next = 1'b1;
      end
      if (room & !waiting & (keep_first | keep_second)) begin
        write_now      = 1'b1;
        commit_now     = 1'b1;
        count_accepted = 2'(first_config) + 2'(second_config);
        if (keep_first) begin
          write_data = {first_tag, 24'd0, (keep_second ? second_tag : 4'd0), second_value, first_value};
        end else begin
          write_data = {second_tag, 44'd0, second_value};
        end
      end else begin
        // A VSS that finds no room waits as a record, and a VSS already
        // waiting takes it in.
        if (first_vss | second_vss) begin
          vss_pending_next = 1'b1;
          if (!vss_pending) begin
            vss_older_next = !loss_pending;
          end
        end
        count_accepted = 2'(first_config & first_quiet) + 2'(second_config & second_quiet);
        count_no_room  = 2'(first_config & !first_quiet) + 2'(second_config & !second_quiet);
      end
    end

    // Merge a lost line into the pending loss when it follows on. A loss
    // still pending here is the registered one, so its end line is ready.
    if (loss_event) begin
      words_lost_add = loss_words;
      if (!loss_pending_next) begin
        loss_pending_next = 1'b1;
        loss_first_next   = loss_line;
        loss_count_next   = 11'd1;
        loss_end_next     = loss_line + 11'd1;
        vss_older_next    = vss_pending_next;
      end else if (loss_line == loss_end) begin
        loss_count_next = loss_count + 11'd1;
        loss_end_next   = loss_end + 11'd1;
      end
    end

    // Waiting records go in any cycle between packets, oldest first.
    if (!write_now & !rewind_now & !(open_next_w & (mode_next == MODE_WRITE)) & reserve_room &
        (vss_pending_next | loss_pending_next)) begin
      write_now  = 1'b1;
      commit_now = 1'b1;
      if (vss_pending_next & (!loss_pending_next | vss_older_next)) begin
        write_data       = {REC_VSS, 60'd0};
        vss_pending_next = 1'b0;
      end else begin
        write_data        = {REC_LOSS, 1'b0, loss_first_next, 5'd0, loss_count_next, 32'd0};
        loss_pending_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_data      <= '0;
      wr_commit    <= 1'b0;
      wr_rewind    <= 1'b0;
      synced       <= 1'b0;
      accept_seen  <= 1'b0;
      open         <= 1'b0;
      mode         <= MODE_QUIET;
      open_pixel   <= 1'b0;
      open_line    <= '0;
      open_words   <= '0;
      loss_pending <= 1'b0;
      loss_first   <= '0;
      loss_count   <= '0;
      loss_end     <= '0;
      vss_pending  <= 1'b0;
      vss_older    <= 1'b0;
    end else begin
      wr_valid     <= write_now;
      wr_data      <= write_data;
      wr_commit    <= commit_now;
      wr_rewind    <= rewind_now;
      synced       <= synced_next;
      accept_seen  <= wr_accept;
      open         <= open_next_w;
      mode         <= mode_next;
      open_pixel   <= open_pixel_next;
      open_line    <= open_line_next;
      open_words   <= open_words_next;
      loss_pending <= loss_pending_next;
      loss_first   <= loss_first_next;
      loss_count   <= loss_count_next;
      loss_end     <= loss_end_next;
      vss_pending  <= vss_pending_next;
      vss_older    <= vss_older_next;
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  // Writer events are registered before they are counted, so the counters
  // stay off the paths from the FIFO's room and accept flags.
  logic [1:0] writer_accepted;
  logic [1:0] writer_no_room;
  logic       writer_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_accepted <= 2'd0;
      writer_no_room  <= 2'd0;
      writer_crc      <= 1'b0;
    end else begin
      writer_accepted <= count_accepted;
      writer_no_room  <= count_no_room;
      writer_crc      <= count_crc;
    end
  end

  status_counter u_count_fixed (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (s2_fixed),
    .count_gray (stat_ecc_corrected)
  );

  status_counter u_count_header_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (s2_broken),
    .count_gray (stat_header_error)
  );

  status_counter u_count_crc_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (writer_crc),
    .count_gray (stat_crc_error)
  );

  // Short packets taken two a step give up to four accepted events and two
  // ignored or no-room events in a word clock, so these counters have two
  // Gray lanes.
  status_counter #(.LANES(2), .STEP_BITS(3)) u_count_accepted (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (3'(s2_x_accepted) + 3'(s2_accepted) + 3'(writer_accepted)),
    .count_gray (stat_accepted)
  );

  status_counter #(.LANES(2), .STEP_BITS(2)) u_count_no_room (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (writer_no_room),
    .count_gray (stat_dropped_no_room)
  );

  status_counter #(.LANES(2), .STEP_BITS(2)) u_count_ignored (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (2'(s2_x_ignored) + 2'(s2_ignored)),
    .count_gray (stat_ignored)
  );

  // Words lost jumps by a whole line at once, so it stays binary and crosses
  // by handshake. The addend is registered first to keep the adder away
  // from the writer's decisions.
  logic [15:0] words_lost_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_lost_step <= '0;
      stat_words_lost <= '0;
    end else begin
      words_lost_step <= words_lost_add;
      if (17'(stat_words_lost) + 17'(words_lost_step) > 17'hFFFF) begin
        stat_words_lost <= 16'hFFFF;
      end else begin
        stat_words_lost <= stat_words_lost + words_lost_step;
      end
    end
  end

endmodule
