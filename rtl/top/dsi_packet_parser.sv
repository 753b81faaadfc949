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

  // ---- status counters ---------------------------------------------------
  output logic [15:0] stat_accepted,
  output logic [15:0] stat_ecc_corrected,
  output logic [15:0] stat_header_error,
  output logic [15:0] stat_crc_error,
  output logic [15:0] stat_dropped_no_room,
  output logic [15:0] stat_ignored,
  output logic [15:0] stat_words_lost
);

  // ---- bundle slot operations --------------------------------------------
  localparam logic [2:0] SLOT_NONE   = 3'd0;
  localparam logic [2:0] SLOT_HEADER = 3'd1;
  localparam logic [2:0] SLOT_DATA   = 3'd2;
  localparam logic [2:0] SLOT_END    = 3'd3;
  localparam logic [2:0] SLOT_CONFIG = 3'd4;
  localparam logic [2:0] SLOT_VSS    = 3'd5;
  localparam logic [2:0] SLOT_REWIND = 3'd6;
  localparam logic [2:0] SLOT_LOSS   = 3'd7;

  // ---- queue operations --------------------------------------------------
  localparam logic [2:0] Q_WRITE  = 3'd0;
  localparam logic [2:0] Q_COMMIT = 3'd1;
  localparam logic [2:0] Q_RECORD = 3'd2;
  localparam logic [2:0] Q_VSS    = 3'd3;
  localparam logic [2:0] Q_REWIND = 3'd4;
  localparam logic [2:0] Q_LOSS   = 3'd5;

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int SLOTS       = 3;

  typedef struct packed {
    logic [2:0]  op;
    logic        pps;
    logic        two_chunks;
    logic        no_room;
    logic        index;
    logic [10:0] line;
    logic [15:0] value;
  } slot_t;

  // ==========================================================================
  // Stage 1: look-ahead hold and header candidates
  // ==========================================================================

  // A word is held until the next word of its burst arrives, so that a
  // header starting in its last three bytes can be decoded whole.

  logic        hold_valid;
  logic [63:0] hold_data;
  logic [7:0]  hold_bytes;
  logic        hold_first;
  logic        hold_last;

  logic        advance;
  logic [87:0] window;
  logic [10:0] window_bytes;

  assign advance      = hold_valid & (word_valid | hold_last);
  assign window       = {(hold_last ? 24'd0 : word_data[23:0]), hold_data};
  assign window_bytes = {(hold_last ? 3'd0 : word_bytes[2:0]), hold_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data  <= '0;
      hold_bytes <= '0;
      hold_first <= 1'b0;
      hold_last  <= 1'b0;
    end else begin
      if (word_valid) begin
        hold_valid <= 1'b1;
        hold_data  <= word_data;
        hold_bytes <= word_bytes;
        hold_first <= word_first;
        hold_last  <= word_last;
      end else if (advance) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // ---- candidate at every byte position ----------------------------------
  logic [23:0] cand_header   [8];
  logic        cand_fixed    [8];
  logic        cand_broken   [8];
  logic [7:0]  cand_present;
  logic [7:0]  cand_ok;
  logic [7:0]  cand_in_word;
  logic [2:0]  cand_next_pos [8];
  logic [13:0] cand_skip     [8];

  for (genvar position = 0; position < 8; position++) begin : g_candidate
    logic        long_packet;
    logic [15:0] count;
    logic [13:0] skip;

    dsi_header_ecc u_ecc (
      .header        (window[8*position +: 32]),
      .corrected     (cand_header[position]),
      .fixed         (cand_fixed[position]),
      .uncorrectable (cand_broken[position])
    );

    assign long_packet = (cand_header[position][3:0] >= 4'h9);
    assign count       = cand_header[position][23:8];

    // Words to skip after this one: (position + 6 + count) / 8 - 1.
    assign skip = 14'(({1'b0, count} + 17'(position) - 17'd2) >> 3);

    assign cand_present[position]  = window_bytes[position];
    assign cand_ok[position]       = (&window_bytes[position +: 4]) & !cand_broken[position];
    assign cand_in_word[position]  = long_packet ? ((count <= 16'd1) & (position + 32'(count) <= 1)) : (position < 4);
    assign cand_next_pos[position] = long_packet ? 3'(position + 6 + 32'(count[2:0])) : 3'(position + 4);
    assign cand_skip[position]     = long_packet ? skip : 14'd0;
  end

  // ==========================================================================
  // Stage 2: framing
  // ==========================================================================

  logic        s2_valid;
  logic [63:0] s2_data;
  logic [7:0]  s2_bytes;
  logic [17:0] s2_next;
  logic        s2_first;
  logic        s2_last;
  logic        s2_error;
  logic [23:0] s2_header   [8];
  logic [7:0]  s2_fixed;
  logic [7:0]  s2_present;
  logic [7:0]  s2_ok;
  logic [7:0]  s2_in_word;
  logic [2:0]  s2_next_pos [8];
  logic [13:0] s2_skip     [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_data    <= '0;
      s2_bytes   <= '0;
      s2_next    <= '0;
      s2_first   <= 1'b0;
      s2_last    <= 1'b0;
      s2_error   <= 1'b0;
      s2_fixed   <= '0;
      s2_present <= '0;
      s2_ok      <= '0;
      s2_in_word <= '0;
      for (int position = 0; position < 8; position++) begin
        s2_header[position]   <= '0;
        s2_next_pos[position] <= '0;
        s2_skip[position]     <= '0;
      end
    end else begin
      s2_valid <= advance;
      s2_error <= burst_error;
      if (advance) begin
        s2_data    <= hold_data;
        s2_bytes   <= hold_bytes;
        s2_next    <= {window_bytes[9:8], window[79:64]};
        s2_first   <= hold_first;
        s2_last    <= hold_last;
        s2_present <= cand_present;
        s2_ok      <= cand_ok;
        s2_in_word <= cand_in_word;
        for (int position = 0; position < 8; position++) begin
          s2_header[position]   <= cand_header[position];
          s2_fixed[position]    <= cand_fixed[position];
          s2_next_pos[position] <= cand_next_pos[position];
          s2_skip[position]     <= cand_skip[position];
        end
      end
    end
  end

  // ---- header positions in this word --------------------------------------
  logic        framing;
  logic [13:0] skip_words;
  logic [2:0]  header_pos;

  logic        frame_active;
  logic        frame_here;
  logic [2:0]  first_pos;
  logic        first_seen;
  logic        first_good;
  logic [2:0]  second_pos;
  logic        second_seen;
  logic        second_good;
  logic        framing_next;
  logic [13:0] skip_next;
  logic [2:0]  pos_next;

  always_comb begin
    frame_active = s2_valid & (s2_first | framing);
    frame_here   = frame_active & (s2_first | (skip_words == '0));
    first_pos    = s2_first ? 3'd0 : header_pos;
    first_seen   = frame_here & s2_present[first_pos];
    first_good   = first_seen & s2_ok[first_pos];
    second_pos   = s2_next_pos[first_pos];
    second_seen  = first_good & s2_in_word[first_pos] & s2_present[second_pos];
    second_good  = second_seen & s2_ok[second_pos];

    framing_next = framing;
    skip_next    = skip_words;
    pos_next     = header_pos;
    if (s2_valid) begin
      if (!frame_active) begin
        framing_next = 1'b0;
      end else if (!frame_here) begin
        skip_next = skip_words - 14'd1;
      end else if (!first_good) begin
        framing_next = 1'b0;
      end else if (!s2_in_word[first_pos]) begin
        skip_next    = s2_skip[first_pos];
        pos_next     = s2_next_pos[first_pos];
        framing_next = 1'b1;
      end else if (!second_good) begin
        framing_next = 1'b0;
      end else begin
        skip_next    = s2_skip[second_pos];
        pos_next     = s2_next_pos[second_pos];
        framing_next = 1'b1;
      end
      if (s2_last) begin
        framing_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing    <= 1'b0;
      skip_words <= '0;
      header_pos <= '0;
    end else begin
      framing    <= framing_next;
      skip_words <= skip_next;
      header_pos <= pos_next;
    end
  end

  // ==========================================================================
  // Stage 3: packets, line numbering and records
  // ==========================================================================

  logic        s3_valid;
  logic [63:0] s3_data;
  logic [9:0]  s3_bytes;
  logic [15:0] s3_next;
  logic        s3_last;
  logic [1:0]  h_valid;
  logic [1:0]  h_broken;
  logic [1:0]  h_fixed;
  logic [2:0]  h_pos    [2];
  logic [23:0] h_header [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_data  <= '0;
      s3_bytes <= '0;
      s3_next  <= '0;
      s3_last  <= 1'b0;
      h_valid  <= '0;
      h_broken <= '0;
      h_fixed  <= '0;
      for (int k = 0; k < 2; k++) begin
        h_pos[k]    <= '0;
        h_header[k] <= '0;
      end
    end else begin
      s3_valid <= s2_valid;
      s3_last  <= s2_valid & s2_last;
      if (s2_valid) begin
        s3_data  <= s2_data;
        s3_bytes <= {s2_next[17:16], s2_bytes};
        s3_next  <= s2_next[15:0];
      end

      // A burst dropped by the lane merge counts as one broken header.
      h_valid[0]  <= (first_seen & !first_good) | first_good | s2_error;
      h_broken[0] <= (first_seen & !first_good) | s2_error;
      h_fixed[0]  <= first_good & s2_fixed[first_pos];
      h_pos[0]    <= first_pos;
      h_header[0] <= s2_header[first_pos];
      h_valid[1]  <= second_seen;
      h_broken[1] <= second_seen & !second_good;
      h_fixed[1]  <= second_good & s2_fixed[second_pos];
      h_pos[1]    <= second_pos;
      h_header[1] <= s2_header[second_pos];
    end
  end

  // ---- configuration ------------------------------------------------------
  logic [6:0]  live_chunk_words;
  logic        live_two_chunks;
  logic [10:0] live_packet_bytes;
  logic [6:0]  frame_chunk_words;
  logic        frame_two_chunks;
  logic [10:0] frame_packet_bytes;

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

  // ---- state --------------------------------------------------------------
  logic [10:0] line;
  logic        line_first;
  logic        line_open;

  logic        capture;
  logic        capture_pps;
  logic [2:0]  capture_shift;
  logic        capture_wait;
  logic        capture_lead;
  logic [7:0]  capture_left;
  logic [6:0]  capture_chunk_word;
  logic        capture_chunk;
  logic [10:0] capture_line;
  logic [7:0]  capture_words;
  logic [63:0] previous_data;

  // ---- payload word and received CRC --------------------------------------
  logic [3:0]   tap;
  logic [127:0] pair;
  logic [79:0]  tail;
  logic [63:0]  payload_word;
  logic [15:0]  received_crc;
  logic         crc_present;

  assign tap          = (capture_shift == 3'd0) ? 4'd8 : {1'b0, capture_shift};
  assign pair         = {s3_data, previous_data};
  assign tail         = {s3_next, s3_data};
  assign payload_word = pair[8*tap +: 64];
  assign received_crc = tail[8*tap +: 16];
  assign crc_present  = s3_bytes[tap] & s3_bytes[tap + 4'd1];

  // ---- capture step and header handling -----------------------------------
  slot_t [SLOTS-1:0] slot;
  logic        data_valid;
  logic        data_first;
  logic        data_crc_present;

  logic [10:0] line_v;
  logic        first_v;
  logic        open_v;
  logic [6:0]  chunk_words_v;
  logic        two_chunks_v;
  logic [10:0] packet_bytes_v;
  logic        frame_load;

  logic        start;
  logic        start_pps;
  logic [2:0]  start_pos;
  logic [10:0] start_line;
  logic [7:0]  start_words;

  logic [1:0]  count_accepted;
  logic [1:0]  count_ignored;
  logic [1:0]  count_header_error;
  logic [1:0]  count_fixed;

  always_comb begin
    logic        step;
    logic        last_word;
    logic        truncated;
    logic [1:0]  vc;
    logic [5:0]  dt;
    logic [15:0] count;
    slot_t       item;

    for (int k = 0; k < SLOTS; k++) begin
      slot[k] = '0;
    end

    // Capture of the packet in progress.
    step      = s3_valid & capture & !capture_wait;
    last_word = step & (capture_left == 8'd1);
    truncated = s3_valid & capture & s3_last & !last_word;

    data_valid       = step & !truncated;
    data_first       = capture_lead;
    data_crc_present = crc_present;

    item       = '0;
    item.pps   = capture_pps;
    item.line  = capture_line;
    item.value = 16'(capture_words);
    if (truncated) begin
      item.op = SLOT_REWIND;
      slot[0] = item;
    end else if (step) begin
      item.op = last_word ? SLOT_END : SLOT_DATA;
      if (capture_pps ? capture_lead : (capture_chunk_word == 7'd0)) begin
        slot[1]            = item;
        slot[0]            = item;
        slot[0].op         = SLOT_HEADER;
        slot[0].index      = capture_chunk;
        slot[0].value      = 16'(frame_chunk_words);
        slot[0].two_chunks = frame_two_chunks;
      end else begin
        slot[0] = item;
      end
    end

    // Headers in byte order.
    line_v         = line;
    first_v        = line_first;
    open_v         = line_open;
    chunk_words_v  = frame_chunk_words;
    two_chunks_v   = frame_two_chunks;
    packet_bytes_v = frame_packet_bytes;
    frame_load     = 1'b0;

    start       = 1'b0;
    start_pps   = 1'b0;
    start_pos   = '0;
    start_line  = '0;
    start_words = '0;

    count_accepted     = '0;
    count_ignored      = '0;
    count_header_error = '0;
    count_fixed        = '0;

    for (int k = 0; k < 2; k++) begin
      vc    = h_header[k][7:6];
      dt    = h_header[k][5:0];
      count = h_header[k][23:8];
      item  = '0;

      if (h_valid[k] & h_broken[k]) begin
        count_header_error = count_header_error + 2'd1;
        if (!first_v & !open_v) begin
          item.op    = SLOT_LOSS;
          item.line  = line_v;
          item.value = '0;
          open_v     = 1'b1;
        end
      end else if (h_valid[k]) begin
        count_fixed = count_fixed + 2'(h_fixed[k]);
        if (vc != 2'd0) begin
          count_ignored = count_ignored + 2'd1;
        end else begin
          case (dt)
            DT_VSS: begin
              item.op        = SLOT_VSS;
              line_v         = '0;
              first_v        = 1'b1;
              open_v         = 1'b0;
              chunk_words_v  = live_chunk_words;
              two_chunks_v   = live_two_chunks;
              packet_bytes_v = live_packet_bytes;
              frame_load     = 1'b1;
              count_accepted = count_accepted + 2'd1;
            end
            DT_HSS: begin
              if (open_v) begin
                line_v = line_v + 11'd1;
                open_v = 1'b0;
              end
              count_accepted = count_accepted + 2'd1;
            end
            DT_VSE, DT_HSE, DT_EOTP, DT_NULL, DT_BLANKING: begin
              count_accepted = count_accepted + 2'd1;
            end
            DT_GENERIC_WR2: begin
              item.op    = SLOT_CONFIG;
              item.value = {count[7:0], count[15:8]};
            end
            DT_PPS: begin
              if (count == 16'd128) begin
                start     = 1'b1;
                start_pps = 1'b1;
                start_pos = h_pos[k];
                start_words = 8'd16;
              end else begin
                count_ignored = count_ignored + 2'd1;
              end
            end
            DT_PIXEL_STREAM: begin
              if (first_v) begin
                first_v = 1'b0;
              end else if (open_v) begin
                line_v = line_v + 11'd1;
              end
              open_v = 1'b1;
              if (count == 16'(packet_bytes_v)) begin
                start       = 1'b1;
                start_pps   = 1'b0;
                start_pos   = h_pos[k];
                start_line  = line_v;
                start_words = two_chunks_v ? {chunk_words_v, 1'b0} : {1'b0, chunk_words_v};
              end else begin
                item.op       = SLOT_LOSS;
                item.line     = line_v;
                item.value    = 16'((17'(count) + 17'd7) >> 3);
                count_ignored = count_ignored + 2'd1;
              end
            end
            default: begin
              count_ignored = count_ignored + 2'd1;
            end
          endcase
        end
      end

      if (item.op != SLOT_NONE) begin
        if (k == 0) begin
          slot[1] = item;
        end else begin
          slot[2] = item;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line               <= '0;
      line_first         <= 1'b1;
      line_open          <= 1'b0;
      frame_chunk_words  <= 7'd120;
      frame_two_chunks   <= 1'b1;
      frame_packet_bytes <= 11'd1920;
      capture            <= 1'b0;
      capture_pps        <= 1'b0;
      capture_shift      <= '0;
      capture_wait       <= 1'b0;
      capture_lead       <= 1'b0;
      capture_left       <= '0;
      capture_chunk_word <= '0;
      capture_chunk      <= 1'b0;
      capture_line       <= '0;
      capture_words      <= '0;
      previous_data      <= '0;
    end else begin
      line       <= line_v;
      line_first <= first_v;
      line_open  <= open_v;
      if (frame_load) begin
        frame_chunk_words  <= chunk_words_v;
        frame_two_chunks   <= two_chunks_v;
        frame_packet_bytes <= packet_bytes_v;
      end

      if (s3_valid) begin
        previous_data <= s3_data;
      end

      if (s3_valid & capture) begin
        if (capture_wait) begin
          capture_wait <= 1'b0;
        end else begin
          capture_lead <= 1'b0;
          capture_left <= capture_left - 8'd1;
          if (capture_chunk_word == frame_chunk_words - 7'd1) begin
            capture_chunk_word <= '0;
            capture_chunk      <= 1'b1;
          end else begin
            capture_chunk_word <= capture_chunk_word + 7'd1;
          end
        end
        if ((capture_left == 8'd1) & !capture_wait) begin
          capture <= 1'b0;
        end
        if (s3_last) begin
          capture <= 1'b0;
        end
      end

      if (start) begin
        capture            <= 1'b1;
        capture_pps        <= start_pps;
        capture_shift      <= start_pos + 3'd4;
        capture_wait       <= (start_pos >= 3'd5);
        capture_lead       <= 1'b1;
        capture_left       <= start_words;
        capture_chunk_word <= '0;
        capture_chunk      <= 1'b0;
        capture_line       <= start_line;
        capture_words      <= start_words;
      end
    end
  end

  // ==========================================================================
  // Stage 4: CRC decision and record queue
  // ==========================================================================

  slot_t [SLOTS-1:0] b_slot;
  logic [63:0] b_data;
  logic        b_crc_present;
  logic [15:0] b_received_crc;
  logic [15:0] crc_value;

  dsi_crc16 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (data_valid),
    .word_first (data_first),
    .word_data  (payload_word),
    .crc_next   (crc_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        b_slot[k] <= '0;
      end
      b_data         <= '0;
      b_crc_present  <= 1'b0;
      b_received_crc <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        b_slot[k] <= slot[k];
      end
      if (data_valid) begin
        b_data         <= payload_word;
        b_crc_present  <= data_crc_present;
        b_received_crc <= received_crc;
      end
    end
  end

  // ---- queue ------------------------------------------------------------
  logic [2:0]  queue_op   [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic        queue_two  [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        dropping;

  logic [2:0]  push_op   [SLOTS];
  logic [63:0] push_data [SLOTS];
  logic        push_two  [SLOTS];
  logic [SLOTS-1:0] push;
  logic        dropping_next;
  logic [1:0]  count_queue_drop;

  function automatic logic [63:0] loss_info(input logic pps, input logic no_room, input logic [10:0] line_number,
                                            input logic [15:0] words);
    return {(pps ? REC_PPS : REC_CHUNK), no_room, line_number, 32'd0, words};
  endfunction

  // Capture items stop one entry short of full so that the item ending the
  // packet always finds room, and a packet that lost an item is rewound.
  always_comb begin
    logic [3:0] room;
    logic       crc_good;

    room             = 4'(QUEUE_DEPTH) - queue_count + 4'(queue_pop);
    dropping_next    = dropping;
    count_queue_drop = '0;
    crc_good         = b_crc_present & (crc_value == b_received_crc);

    for (int k = 0; k < SLOTS; k++) begin
      push[k]      = 1'b0;
      push_op[k]   = Q_WRITE;
      push_data[k] = b_data;
      push_two[k]  = b_slot[k].two_chunks;

      case (b_slot[k].op)
        SLOT_HEADER, SLOT_DATA: begin
          if (b_slot[k].op == SLOT_HEADER) begin
            push_data[k] = b_slot[k].pps ? {REC_PPS, 60'd0}
                                         : {REC_CHUNK, 1'b0, b_slot[k].line, 3'd0, b_slot[k].index, 37'd0, b_slot[k].value[6:0]};
          end
          if (!dropping_next & (room >= 4'd2)) begin
            push[k] = 1'b1;
          end else begin
            dropping_next = 1'b1;
          end
        end
        SLOT_END, SLOT_REWIND: begin
          push[k] = (room >= 4'd1);
          if (dropping_next) begin
            push_op[k]   = Q_REWIND;
            push_data[k] = loss_info(b_slot[k].pps, 1'b1, b_slot[k].line, b_slot[k].value);
          end else if ((b_slot[k].op == SLOT_END) & crc_good) begin
            push_op[k] = Q_COMMIT;
          end else begin
            push_op[k]   = Q_REWIND;
            push_data[k] = loss_info(b_slot[k].pps, 1'b0, b_slot[k].line, b_slot[k].value);
          end
          dropping_next = 1'b0;
        end
        SLOT_CONFIG, SLOT_VSS, SLOT_LOSS: begin
          push[k] = (room >= 4'd2);
          if (b_slot[k].op == SLOT_CONFIG) begin
            push_op[k]   = Q_RECORD;
            push_data[k] = {REC_CONFIG, 44'd0, b_slot[k].value};
          end else if (b_slot[k].op == SLOT_VSS) begin
            push_op[k]   = Q_VSS;
            push_data[k] = {REC_VSS, 60'd0};
          end else begin
            push_op[k]   = Q_LOSS;
            push_data[k] = loss_info(b_slot[k].pps, 1'b0, b_slot[k].line, b_slot[k].value);
          end
          if (!push[k]) begin
            count_queue_drop = count_queue_drop + 2'd1;
          end
        end
        default: begin
        end
      endcase

      room = room - 4'(push[k]);
    end
  end

  // ---- queue entry writes ---------------------------------------------------
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [2:0]             entry_op   [QUEUE_DEPTH];
  logic [63:0]            entry_data [QUEUE_DEPTH];
  logic                   entry_two  [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] tail_next;

  always_comb begin
    logic [QUEUE_BITS-1:0] index;
    index = queue_tail;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_load[entry] = 1'b0;
      entry_op[entry]   = push_op[0];
      entry_data[entry] = push_data[0];
      entry_two[entry]  = push_two[0];
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (push[k]) begin
        entry_load[index] = 1'b1;
        entry_op[index]   = push_op[k];
        entry_data[index] = push_data[k];
        entry_two[index]  = push_two[k];
        index             = index + 1'b1;
      end
    end
    tail_next = index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail  <= '0;
      queue_head  <= '0;
      queue_count <= '0;
      dropping    <= 1'b0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_op[entry]   <= Q_WRITE;
        queue_data[entry] <= '0;
        queue_two[entry]  <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (entry_load[entry]) begin
          queue_op[entry]   <= entry_op[entry];
          queue_data[entry] <= entry_data[entry];
          queue_two[entry]  <= entry_two[entry];
        end
      end
      queue_tail  <= tail_next;
      queue_head  <= queue_head + QUEUE_BITS'(queue_pop);
      queue_count <= queue_count + 4'(push[0]) + 4'(push[1]) + 4'(push[2]) - 4'(queue_pop);
      dropping    <= dropping_next;
    end
  end

  // ==========================================================================
  // Stage 5: FIFO writer
  // ==========================================================================

  localparam logic [1:0] MODE_WRITE = 2'd0;
  localparam logic [1:0] MODE_DROP  = 2'd1;
  localparam logic [1:0] MODE_QUIET = 2'd2;

  logic        synced;
  logic        accept_seen;
  logic        open;
  logic [1:0]  open_mode;
  logic        open_pixel;
  logic [10:0] open_line;
  logic [15:0] open_words;
  logic        loss_pending;
  logic [10:0] loss_first;
  logic [10:0] loss_count;
  logic        vss_pending;
  logic        vss_older;

  logic [2:0]  head_op;
  logic [63:0] head_data;
  logic        head_two;
  logic [8:0]  free_now;

  assign head_op   = queue_op[queue_head];
  assign head_data = queue_data[queue_head];
  assign head_two  = queue_two[queue_head];
  assign free_now  = wr_free - 9'(wr_valid);

  logic        write_now;
  logic [63:0] write_data;
  logic        commit_now;
  logic        rewind_now;
  logic        synced_next;
  logic        open_next;
  logic [1:0]  open_mode_next;
  logic        open_pixel_next;
  logic [10:0] open_line_next;
  logic [15:0] open_words_next;
  logic        loss_pending_next;
  logic [10:0] loss_first_next;
  logic [10:0] loss_count_next;
  logic        vss_pending_next;
  logic        vss_older_next;
  logic        count_accepted_writer;
  logic        count_no_room;
  logic        count_crc;
  logic [15:0] words_lost_add;

  always_comb begin
    logic        reserve_room;
    logic        room;
    logic        loss_event;
    logic [10:0] loss_line;
    logic [15:0] loss_words;
    logic        quiet;
    logic        head_pixel;

    write_now             = 1'b0;
    write_data            = head_data;
    commit_now            = 1'b0;
    rewind_now            = 1'b0;
    queue_pop             = 1'b0;
    synced_next           = synced & !(accept_seen & !wr_accept);
    open_next             = open;
    open_mode_next        = open_mode;
    open_pixel_next       = open_pixel;
    open_line_next        = open_line;
    open_words_next       = open_words;
    loss_pending_next     = loss_pending;
    loss_first_next       = loss_first;
    loss_count_next       = loss_count;
    vss_pending_next      = vss_pending;
    vss_older_next        = vss_older;
    count_accepted_writer = 1'b0;
    count_no_room         = 1'b0;
    count_crc             = 1'b0;
    words_lost_add        = '0;
    loss_event            = 1'b0;
    loss_line             = '0;
    loss_words            = '0;

    // Every entry but loss and VSS records leaves two entries free.
    reserve_room = wr_accept & (free_now >= 9'd1);
    room         = wr_accept & (free_now >= 9'd3);
    quiet        = !synced | !wr_accept;
    head_pixel   = (head_data[63:60] == REC_CHUNK);

    if (!open & reserve_room & (vss_pending | loss_pending)) begin
      // Waiting loss and VSS records go first, oldest first.
      write_now  = 1'b1;
      commit_now = 1'b1;
      if (vss_pending & (!loss_pending | vss_older)) begin
        write_data       = {REC_VSS, 60'd0};
        vss_pending_next = 1'b0;
      end else begin
        write_data        = {REC_LOSS, 1'b0, loss_first, 5'd0, loss_count, 32'd0};
        loss_pending_next = 1'b0;
      end
    end else if (queue_count != '0) begin
      queue_pop = 1'b1;
      case (head_op)
        Q_WRITE, Q_COMMIT: begin
          if (!open) begin
            open_mode_next  = quiet ? MODE_QUIET : MODE_WRITE;
            open_pixel_next = head_pixel;
            open_line_next  = head_data[58:48];
            open_words_next = head_two ? {8'd0, head_data[6:0], 1'b0} : {9'd0, head_data[6:0]};
          end
          if (open_mode_next == MODE_WRITE) begin
            if (room) begin
              write_now  = 1'b1;
              commit_now = (head_op == Q_COMMIT);
            end else begin
              open_mode_next = MODE_DROP;
              rewind_now     = open;
              count_no_room  = 1'b1;
              loss_event     = open_pixel_next;
              loss_line      = open_line_next;
              loss_words     = open_words_next;
            end
          end
          open_next = (head_op == Q_WRITE);
          if ((head_op == Q_COMMIT) & (open_mode_next != MODE_DROP)) begin
            count_accepted_writer = 1'b1;
          end
        end
        Q_REWIND: begin
          open_next = 1'b0;
          if (!open | (open_mode != MODE_DROP)) begin
            rewind_now    = open & (open_mode == MODE_WRITE);
            count_no_room = head_data[59];
            count_crc     = !head_data[59];
            loss_event    = head_pixel & (open ? (open_mode == MODE_WRITE) : !quiet);
            loss_line     = head_data[58:48];
            loss_words    = head_data[15:0];
          end
        end
        Q_RECORD: begin
          if (quiet) begin
            count_accepted_writer = 1'b1;
          end else if (room) begin
            write_now             = 1'b1;
            commit_now            = 1'b1;
            count_accepted_writer = 1'b1;
          end else begin
            count_no_room = 1'b1;
          end
        end
        Q_VSS: begin
          synced_next      = 1'b1;
          vss_pending_next = 1'b1;
          if (!vss_pending) begin
            vss_older_next = !loss_pending;
          end
        end
        Q_LOSS: begin
          loss_event = !quiet;
          loss_line  = head_data[58:48];
          loss_words = head_data[15:0];
        end
        default: begin
        end
      endcase
    end

    // Merge the lost line into the pending loss when it follows on.
    if (loss_event) begin
      words_lost_add = loss_words;
      if (!loss_pending_next) begin
        loss_pending_next = 1'b1;
        loss_first_next   = loss_line;
        loss_count_next   = 11'd1;
        vss_older_next    = vss_pending_next;
      end else if (loss_line == loss_first_next + loss_count_next) begin
        loss_count_next = loss_count_next + 11'd1;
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
      open_mode    <= MODE_QUIET;
      open_pixel   <= 1'b0;
      open_line    <= '0;
      open_words   <= '0;
      loss_pending <= 1'b0;
      loss_first   <= '0;
      loss_count   <= '0;
      vss_pending  <= 1'b0;
      vss_older    <= 1'b0;
    end else begin
      wr_valid     <= write_now;
      wr_commit    <= commit_now;
      wr_rewind    <= rewind_now;
      if (write_now) begin
        wr_data <= write_data;
      end
      synced       <= synced_next;
      accept_seen  <= wr_accept;
      open         <= open_next;
      open_mode    <= open_mode_next;
      open_pixel   <= open_pixel_next;
      open_line    <= open_line_next;
      open_words   <= open_words_next;
      loss_pending <= loss_pending_next;
      loss_first   <= loss_first_next;
      loss_count   <= loss_count_next;
      vss_pending  <= vss_pending_next;
      vss_older    <= vss_older_next;
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  status_counter #(.STEP_BITS(2)) u_count_accepted (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (count_accepted + 2'(count_accepted_writer)),
    .count_gray (stat_accepted)
  );

  status_counter #(.STEP_BITS(2)) u_count_fixed (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (count_fixed),
    .count_gray (stat_ecc_corrected)
  );

  status_counter #(.STEP_BITS(2)) u_count_header_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (count_header_error),
    .count_gray (stat_header_error)
  );

  status_counter #(.STEP_BITS(2)) u_count_crc_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (2'(count_crc)),
    .count_gray (stat_crc_error)
  );

  status_counter #(.STEP_BITS(2)) u_count_no_room (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (2'(count_no_room) + count_queue_drop),
    .count_gray (stat_dropped_no_room)
  );

  status_counter #(.STEP_BITS(2)) u_count_ignored (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (count_ignored),
    .count_gray (stat_ignored)
  );

  // Words lost jumps by a whole line at once, so it stays binary and crosses
  // by handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_words_lost <= '0;
    end else if (17'(stat_words_lost) + 17'(words_lost_add) > 17'hFFFF) begin
      stat_words_lost <= 16'hFFFF;
    end else begin
      stat_words_lost <= stat_words_lost + words_lost_add;
    end
  end

endmodule
