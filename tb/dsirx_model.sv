// ============================================================================
// dsirx_model.sv  --  DSI packet builder and reference model
// ============================================================================

`timescale 1ns/1ps

package dsirx_model_pkg;

  typedef bit [7:0]  octet_t;
  typedef octet_t    octet_queue_t[$];
  typedef bit [47:0] word48_t;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam bit [31:0] CHIP_ID          = 32'h4453_5258;

  localparam int        PORT_A           = 0;
  localparam int        PORT_B           = 1;

  localparam bit [5:0]  DT_VSS           = 6'h01;
  localparam bit [5:0]  DT_VSE           = 6'h11;
  localparam bit [5:0]  DT_HSS           = 6'h21;
  localparam bit [5:0]  DT_HSE           = 6'h31;
  localparam bit [5:0]  DT_EOTP          = 6'h08;
  localparam bit [5:0]  DT_NULL          = 6'h09;
  localparam bit [5:0]  DT_BLANKING      = 6'h19;
  localparam bit [5:0]  DT_GENERIC_WR2   = 6'h23;
  localparam bit [5:0]  DT_PPS           = 6'h0A;
  localparam bit [5:0]  DT_PIXEL         = 6'h0B;
  localparam bit [5:0]  DT_DCS_SHORT     = 6'h05;

  localparam bit [7:0]  CFG_CHUNK_SIZE   = 8'h01;
  localparam bit [7:0]  CFG_SLICE_COUNT  = 8'h02;
  localparam bit [7:0]  CFG_POWER        = 8'h03;

  // status register map
  localparam int        REG_ID           = 5'h00;
  localparam int        REG_STATUS       = 5'h01;
  localparam int        REG_PORT_A       = 5'h02;
  localparam int        REG_PORT_B       = 5'h08;
  localparam int        REG_LINES        = 5'h0E;
  localparam int        REG_LINES_LOST   = 5'h0F;
  localparam int        REG_WRITE_STALLS = 5'h10;
  localparam int        REG_RELEASE_MAX  = 5'h11;
  localparam int        REG_CONFIG       = 5'h12;
  localparam int        REG_FRAMES       = 5'h13;
  localparam int        REG_IGNORED_A    = 5'h14;
  localparam int        REG_IGNORED_B    = 5'h15;
  localparam int        REG_DISCARDED    = 5'h16;

  // port counters, in register order
  localparam int        CNT_ACCEPTED     = 0;
  localparam int        CNT_CORRECTED    = 1;
  localparam int        CNT_HEADER       = 2;
  localparam int        CNT_CRC          = 3;
  localparam int        CNT_NO_ROOM      = 4;
  localparam int        CNT_WORDS_LOST   = 5;
  localparam int        CNT_IGNORED      = 6;

  // first word of a line, cycles after its line_ready or the last transfer
  localparam int        FIRST_WORD_LIMIT = 160;

  localparam int        LINE_PENDING     = 0;
  localparam int        LINE_DATA        = 1;
  localparam int        LINE_LOST        = 2;
  localparam int        LINE_EITHER      = 3;

  // ==========================================================================
  // DSI header ECC and payload CRC
  // ==========================================================================

  function automatic bit [7:0] dsi_ecc(bit [23:0] d);
    bit [7:0] p;
    p    = '0;
    p[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    p[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    p[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    p[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    p[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    p[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    return p;
  endfunction

  function automatic bit [15:0] dsi_crc16(octet_queue_t bytes);
    bit [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc ^= {8'h00, bytes[i]};
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  // Known values from the DSI definitions: DCS exit_sleep_mode, display_on,
  // EoTp, VSS and HSS headers, and the CRC-16/MCRF4XX check string.
  function automatic int check_codes();
    octet_queue_t text;
    int           errors;
    errors = 0;
    if (dsi_ecc(24'h001105) != 8'h36) errors++;
    if (dsi_ecc(24'h002905) != 8'h1C) errors++;
    if (dsi_ecc(24'h0F0F08) != 8'h01) errors++;
    if (dsi_ecc(24'h000001) != 8'h07) errors++;
    if (dsi_ecc(24'h000021) != 8'h12) errors++;
    text = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (dsi_crc16(text) != 16'h6F91) errors++;
    return errors;
  endfunction

  // pseudo-random payload bytes, repeatable from the packet's tags
  function automatic octet_t payload_byte(int seed, int port, int frame, int line, int index);
    bit [31:0] x;
    x = seed * 32'h9E37_79B9 ^ (port << 28) ^ (frame << 20) ^ (line << 12) ^ index;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x[7:0];
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  class dsi_packet;
    bit [1:0]  channel;
    bit [5:0]  data_type;
    bit [15:0] word_count;
    bit        long_packet;
    octet_t    payload[$];
    int        flips[$];
    bit        crc_error;
    bit        no_room;

    function new(bit [5:0] data_type, bit [15:0] word_count, bit long_packet);
      this.channel     = 2'd0;
      this.data_type   = data_type;
      this.word_count  = word_count;
      this.long_packet = long_packet;
      this.crc_error   = 1'b0;
      this.no_room     = 1'b0;
    endfunction

    function octet_queue_t bytes();
      octet_queue_t out;
      bit [31:0]    header;
      bit [15:0]    crc;
      header[23:0]  = {word_count, channel, data_type};
      header[31:24] = dsi_ecc(header[23:0]);
      foreach (flips[i]) header[flips[i]] = ~header[flips[i]];
      out = {header[7:0], header[15:8], header[23:16], header[31:24]};
      if (long_packet) begin
        crc = dsi_crc16(payload);
        if (crc_error) crc ^= 16'h0400;
        foreach (payload[i]) out.push_back(payload[i]);
        out.push_back(crc[7:0]);
        out.push_back(crc[15:8]);
      end
      return out;
    endfunction

    function int header_errors();
      return flips.size();
    endfunction
  endclass

  function automatic dsi_packet short_packet(bit [5:0] data_type, bit [7:0] param0 = 0, bit [7:0] param1 = 0);
    dsi_packet packet;
    packet = new(data_type, {param1, param0}, 1'b0);
    return packet;
  endfunction

  function automatic dsi_packet long_packet(bit [5:0] data_type, octet_queue_t payload);
    dsi_packet packet;
    packet         = new(data_type, 16'(payload.size()), 1'b1);
    packet.payload = payload;
    return packet;
  endfunction

  function automatic dsi_packet config_write(bit [7:0] address, bit [7:0] value);
    return short_packet(DT_GENERIC_WR2, address, value);
  endfunction

  // ==========================================================================
  // Model records
  // ==========================================================================

  class line_record;
    int     state;
    octet_t chunk[2][$];

    function new();
      state = LINE_PENDING;
    endfunction
  endclass

  // one frame as one port delivered it
  class port_frame;
    int         slot;
    int         height;
    int         slices;
    int         chunk_bytes;
    line_record lines[$];

    function new(int slot, int height, int slices, int chunk_bytes);
      this.slot        = slot;
      this.height      = height;
      this.slices      = slices;
      this.chunk_bytes = chunk_bytes;
      for (int i = 0; i < height; i++) begin
        line_record entry;
        entry = new();
        lines.push_back(entry);
      end
    endfunction

    function void close();
      foreach (lines[i]) if (lines[i].state == LINE_PENDING) lines[i].state = LINE_LOST;
    endfunction
  endclass

  class expected_line;
    int      frame;
    int      line;
    bit      sof;
    bit      lost;
    bit      either;
    word48_t words[$];
  endclass

  class observed_line;
    bit      sof;
    bit      lost;
    word48_t words[$];
    longint  release_cycle;
    longint  valid_cycle;
    longint  first_cycle;
    longint  last_cycle;
    bit      ready_steady;
    bit      closed;
    bit      cut;

    function new(bit sof, bit lost, longint release_cycle);
      this.sof           = sof;
      this.lost          = lost;
      this.release_cycle = release_cycle;
      this.valid_cycle   = -1;
      this.first_cycle   = -1;
      this.last_cycle    = -1;
      this.ready_steady  = 1'b1;
      this.closed        = lost;
      this.cut           = 1'b0;
    endfunction
  endclass

  class pps_event;
    int     slot;
    octet_t bytes[128];
  endclass

  // ==========================================================================
  // Bench state shared with the monitors
  // ==========================================================================

  longint       core_cycle         = 0;
  bit           judging            = 1'b0;
  bit           core_held          = 1'b1;
  bit           grace              = 1'b0;
  bit           silent[4]          = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit           stopped[4]         = '{1'b0, 1'b0, 1'b0, 1'b0};
  int           ready_percent[4]   = '{100, 100, 100, 100};
  observed_line observed[4][$];
  longint       first_word_worst   = 0;
  int           error_count        = 0;
  string        first_error        = "";

  int           error_kinds[string];

  // Every kind of error is printed at least once, so one flooding check
  // does not hide the others.
  function automatic void bench_error(string message);
    string kind;
    if (error_count == 0) first_error = message;
    error_count++;
    kind = message.substr(0, message.len() > 24 ? 23 : message.len() - 1);
    if (error_count <= 20 || (!error_kinds.exists(kind) && error_kinds.num() < 100))
      $display("%t ERROR %s", $realtime, message);
    error_kinds[kind] = 1;
  endfunction

  // SRAM numbering of the BIST fault runs
  localparam int SRAM_COUNT = 12;

  function automatic string sram_name(int index);
    string fifo_names[4] = '{"FIFO A low", "FIFO A high", "FIFO B low", "FIFO B high"};
    if (index < 8) return $sformatf("bank %0d %s", index / 2, index % 2 ? "odd" : "even");
    return fifo_names[index - 8];
  endfunction

  // Lines still open at the end of the grace time after a BIST start or a
  // core reset may end early.
  function automatic void cut_open_lines();
    foreach (observed[k]) foreach (observed[k][i]) begin
      if (!observed[k][i].closed) begin
        observed[k][i].closed = 1'b1;
        observed[k][i].cut    = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Port state
  // ==========================================================================

  class port_state;
    bit        held;
    int        line;
    bit        first;
    bit        open;
    bit        live;
    int        slices;
    int        chunk_bytes;
    int        next_slot;
    int        counters[7];
    port_frame frame;
    port_frame frames[$];

    function new();
      held        = 1'b0;
      line        = 0;
      first       = 1'b0;
      open        = 1'b0;
      live        = 1'b0;
      slices      = 2;
      chunk_bytes = 960;
      next_slot   = 0;
      frame       = null;
      foreach (counters[i]) counters[i] = 0;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class dsirx_model;
    int        chunk_div24;
    int        slice_count;
    int        power_policy;
    int        pic_height;
    octet_t    pps_pending[128];
    port_state ports[2];
    pps_event  pps_events[$];
    int        pps_cursor;
    int        sof_count;

    function new();
      ports[0] = new();
      ports[1] = new();
      reset_core();
    endfunction

    // ---- core reset and epochs ------------------------------------------------

    function void reset_core();
      chunk_div24  = 40;
      slice_count  = 4;
      power_policy = 3;
      pic_height   = 1080;
      foreach (pps_pending[i]) pps_pending[i] = 8'h00;
      new_epoch();
    endfunction

    // Both write sides wait for their next VSS and frame numbering restarts.
    function void new_epoch();
      foreach (ports[p]) begin
        if (ports[p].frame != null) ports[p].frame.close();
        ports[p].frame     = null;
        ports[p].frames    = {};
        ports[p].next_slot = 0;
        ports[p].live      = 1'b0;
      end
      pps_events = {};
      pps_cursor = 0;
      sof_count  = 0;
    endfunction

    // ---- configuration --------------------------------------------------------

    function bit [31:0] config_readback();
      return {8'h00, 8'(slice_count), 8'(chunk_div24), 8'(power_policy)};
    endfunction

    function void write_config(bit [7:0] address, bit [7:0] value);
      case (address)
        CFG_CHUNK_SIZE:  if (value >= 1 && value <= 40) chunk_div24 = value;
        CFG_SLICE_COUNT: if (value == 2 || value == 4) slice_count = value;
        CFG_POWER:       power_policy = value[1:0];
        default: ;
      endcase
    endfunction

    function void write_pps(int port, octet_queue_t bytes);
      pps_event entry;
      int       height;
      int       chunk;
      foreach (pps_pending[i]) pps_pending[i] = bytes[i];
      height = {bytes[6], bytes[7]};
      chunk  = {bytes[20], bytes[21]};
      if (height % 2 == 0 && height >= 2 && height <= 2046) pic_height = height;
      if (chunk % 24 == 0 && chunk >= 24 && chunk <= 960) chunk_div24 = chunk / 24;
      entry       = new();
      entry.slot  = ports[port].next_slot;
      if (ports[port].frame != null) begin
        if (ports[port].first) entry.slot = ports[port].frame.slot;
      end
      entry.bytes = pps_pending;
      pps_events.push_back(entry);
    endfunction

    // A PPS being written when line 0 is released holds the switch back, so
    // every PPS still waiting moves on by one frame.
    function void pps_held();
      for (int i = pps_cursor; i < pps_events.size(); i++) pps_events[i].slot++;
    endfunction

    // Called at every sof pulse; returns 1 when the PPS switches there.
    function bit pps_at_sof(output octet_t bytes[128]);
      int slots[$];
      int slot;
      bit found;
      foreach (ports[p]) foreach (ports[p].frames[f]) slots.push_back(ports[p].frames[f].slot);
      slots = slots.unique();
      slots.sort();
      slot  = sof_count < slots.size() ? slots[sof_count] : 32'h7FFF_FFFF;
      sof_count++;
      found = 1'b0;
      while (pps_cursor < pps_events.size()) begin
        if (pps_events[pps_cursor].slot > slot) break;
        bytes = pps_events[pps_cursor].bytes;
        found = 1'b1;
        pps_cursor++;
      end
      return found;
    endfunction

    // ---- frames ---------------------------------------------------------------

    function void start_frame(int port);
      port_state state;
      state = ports[port];
      if (state.frame != null) state.frame.close();
      state.slices      = slice_count / 2;
      state.chunk_bytes = chunk_div24 * 24;
      state.frame       = new(state.next_slot, pic_height, state.slices, state.chunk_bytes);
      state.frames.push_back(state.frame);
      state.next_slot++;
    endfunction

    // A frame in which the port's banks are active but the port sends nothing.
    function void absent_frame(int port);
      port_frame frame;
      frame = new(ports[port].next_slot, pic_height, slice_count / 2, chunk_div24 * 24);
      frame.close();
      ports[port].frames.push_back(frame);
      ports[port].next_slot++;
    endfunction

    // A frame in which the port's banks are inactive.
    function void skip_slot(int port);
      ports[port].next_slot++;
    endfunction

    function void lose_line(port_state state, int line);
      if (!state.live || state.frame == null) return;
      if (line >= state.frame.height) return;
      if (state.frame.lines[line].state == LINE_PENDING) state.frame.lines[line].state = LINE_LOST;
    endfunction

    // ---- port parser ----------------------------------------------------------

    function bit used_type(bit [5:0] data_type);
      return data_type inside {DT_VSS, DT_VSE, DT_HSS, DT_HSE, DT_EOTP, DT_NULL, DT_BLANKING,
                               DT_GENERIC_WR2, DT_PPS, DT_PIXEL};
    endfunction

    function void pixel_line(port_state state);
      if (state.first)
        state.first = 1'b0;
      else if (state.open)
        state.line++;
      state.open = 1'b1;
    endfunction

    function void drop_pixel(port_state state, dsi_packet packet);
      state.counters[CNT_WORDS_LOST] += (packet.word_count + 7) / 8;
      lose_line(state, state.line);
    endfunction

    // Returns the number of packets of the burst that were framed.
    function int port_burst(int port, dsi_packet packets[$]);
      port_state state;
      state = ports[port];
      if (state.held) return 0;
      foreach (packets[i]) begin
        dsi_packet packet;
        int        errors;
        packet = packets[i];
        errors = 0;
        foreach (packet.flips[j]) if (packet.flips[j] < 30) errors++;

        // header
        if (errors >= 2) begin
          state.counters[CNT_HEADER]++;
          if (!state.first && !state.open) begin
            lose_line(state, state.line);
            state.open = 1'b1;
          end
          return i;
        end
        if (errors == 1) state.counters[CNT_CORRECTED]++;
        if (packet.channel != 2'd0 || !used_type(packet.data_type)) begin
          state.counters[CNT_IGNORED]++;
          continue;
        end

        case (packet.data_type)
          DT_VSS: begin
            state.counters[CNT_ACCEPTED]++;
            state.line  = 0;
            state.first = 1'b1;
            state.open  = 1'b0;
            state.live  = 1'b1;
            start_frame(port);
          end
          DT_HSS: begin
            state.counters[CNT_ACCEPTED]++;
            if (state.open) begin
              state.line++;
              state.open = 1'b0;
            end
          end
          DT_PIXEL: begin
            pixel_line(state);
            if (packet.word_count != state.slices * state.chunk_bytes) begin
              state.counters[CNT_IGNORED]++;
              drop_pixel(state, packet);
            end else if (packet.no_room) begin
              state.counters[CNT_NO_ROOM]++;
              drop_pixel(state, packet);
            end else if (packet.crc_error) begin
              state.counters[CNT_CRC]++;
              drop_pixel(state, packet);
            end else begin
              state.counters[CNT_ACCEPTED]++;
              if (state.live && state.frame != null) begin
                line_record entry;
                if (state.line >= state.frame.height) continue;
                entry       = state.frame.lines[state.line];
                entry.state = LINE_DATA;
                for (int c = 0; c < state.slices; c++) begin
                  entry.chunk[c] = {};
                  for (int b = 0; b < state.chunk_bytes; b++)
                    entry.chunk[c].push_back(packet.payload[c * state.chunk_bytes + b]);
                end
              end
            end
          end
          DT_PPS: begin
            if (packet.word_count != 128)
              state.counters[CNT_IGNORED]++;
            else if (packet.no_room)
              state.counters[CNT_NO_ROOM]++;
            else if (packet.crc_error)
              state.counters[CNT_CRC]++;
            else begin
              state.counters[CNT_ACCEPTED]++;
              if (state.live) write_pps(port, packet.payload);
            end
          end
          DT_GENERIC_WR2: begin
            if (packet.no_room)
              state.counters[CNT_NO_ROOM]++;
            else begin
              state.counters[CNT_ACCEPTED]++;
              if (state.live) write_config(packet.word_count[7:0], packet.word_count[15:8]);
            end
          end
          default: begin
            if (packet.long_packet && packet.crc_error)
              state.counters[CNT_CRC]++;
            else
              state.counters[CNT_ACCEPTED]++;
          end
        endcase
      end
      return packets.size();
    endfunction

    // ---- port events ----------------------------------------------------------

    // Lines from first_lost on are lost, lines from either_from up to it may
    // still have been delivered.
    function void port_reset(int port, int either_from, int first_lost);
      port_state state;
      state = ports[port];
      if (state.frame != null) begin
        foreach (state.frame.lines[l]) begin
          if (l >= first_lost)
            state.frame.lines[l].state = LINE_LOST;
          else if (l >= either_from && state.frame.lines[l].state == LINE_DATA)
            state.frame.lines[l].state = LINE_EITHER;
        end
        state.frame.close();
      end
      state.frame = null;
      state.live  = 1'b0;
      state.line  = 0;
      state.first = 1'b0;
      state.open  = 1'b0;
      foreach (state.counters[i]) state.counters[i] = 0;
    endfunction

    // ULPS entry loses the rest of the frame, and after the exit the port
    // waits for its next VSS.
    function void port_ulps(int port);
      port_state state;
      state = ports[port];
      if (state.frame != null) state.frame.close();
      state.frame = null;
      state.live  = 1'b0;
    endfunction

    // ---- release --------------------------------------------------------------

    function void release_frames(ref expected_line expected[4][$]);
      int last_slot;
      last_slot = -1;
      foreach (ports[p]) foreach (ports[p].frames[f])
        if (ports[p].frames[f].slot > last_slot) last_slot = ports[p].frames[f].slot;
      foreach (expected[k]) expected[k] = {};

      for (int slot = 0; slot <= last_slot; slot++) begin
        port_frame frame_of[2];
        int        height;
        frame_of[0] = null;
        frame_of[1] = null;
        foreach (ports[p]) foreach (ports[p].frames[f])
          if (ports[p].frames[f].slot == slot) frame_of[p] = ports[p].frames[f];
        if (frame_of[0] == null && frame_of[1] == null) continue;
        height = frame_of[0] != null ? frame_of[0].height : frame_of[1].height;

        for (int line = 0; line < height; line++) begin
          for (int k = 0; k < 4; k++) begin
            port_frame    frame;
            expected_line entry;
            frame = frame_of[k / 2];
            if (frame == null) continue;
            if ((k % 2) >= frame.slices) continue;
            entry        = new();
            entry.frame  = slot;
            entry.line   = line;
            entry.sof    = line == 0;
            entry.lost   = line >= frame.height || frame.lines[line].state inside {LINE_LOST, LINE_PENDING};
            entry.either = line < frame.height && frame.lines[line].state == LINE_EITHER;
            if (!entry.lost) begin
              octet_queue_t bytes;
              bytes = frame.lines[line].chunk[k % 2];
              for (int w = 0; w < bytes.size() / 6; w++) begin
                word48_t word;
                for (int b = 0; b < 6; b++) word[8*b +: 8] = bytes[6*w + b];
                entry.words.push_back(word);
              end
            end
            expected[k].push_back(entry);
          end
        end
      end
    endfunction

    function bit [31:0] port_register(int port, int index);
      int value;
      value = ports[port].counters[index];
      return value > 32'hFFFF ? 32'h0000_FFFF : 32'(value);
    endfunction
  endclass

endpackage
