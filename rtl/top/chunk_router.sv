// ============================================================================
// chunk_router.sv  --  record reader, frame pairing and bank steering
// ============================================================================

module chunk_router
  import dsirx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           stop,
  input  logic                           clear,

  // ---- CDC FIFO read sides, index 0 = port A -----------------------------
  input  logic [1:0]                     fifo_valid,
  input  logic [1:0][63:0]               fifo_data,
  output logic [1:0]                     fifo_ready,
  output logic [1:0]                     fifo_busy,
  input  logic [1:0]                     port_in_reset,
  input  logic [1:0]                     port_ulps,
  input  logic [1:0]                     port_eligible,
  output logic [1:0]                     port_absent,

  // ---- configuration -----------------------------------------------------
  input  logic [LINE_BITS-1:0]           pic_height,
  input  logic [2:0]                     slice_count,
  output logic [3:0]                     cfg_write,
  output logic [3:0][7:0]                cfg_address,
  output logic [3:0][7:0]                cfg_value,
  output logic                           pps_write,
  output logic [3:0]                     pps_index,
  output logic [63:0]                    pps_word,
  output logic                           pps_end,

  // ---- bank write beats --------------------------------------------------
  output logic [3:0]                     bank_valid,
  output logic [3:0]                     bank_first,
  output logic [3:0]                     bank_last,
  output logic [3:0]                     bank_lost,
  output logic [3:0][LINE_BITS-1:0]      bank_line,
  output logic [3:0][63:0]               bank_data,
  input  logic [3:0]                     slot_free,
  output logic [3:0]                     bank_empty,

  // ---- frame table -------------------------------------------------------
  output logic [1:0]                     open_frame,
  output logic [7:0]                     frame_members,
  output logic [4*LINE_BITS-1:0]         frame_height,
  output logic [3:0]                     frame_four,
  input  logic [1:0]                     release_frame,

  // ---- status events -----------------------------------------------------
  output logic                           stall_event,
  output logic                           discard_event
);

  // ==========================================================================
  // States
  // ==========================================================================

  localparam logic [2:0] ST_IDLE   = 3'd0;
  localparam logic [2:0] ST_DECODE = 3'd1;
  localparam logic [2:0] ST_FILL   = 3'd2;
  localparam logic [2:0] ST_DATA   = 3'd3;
  localparam logic [2:0] ST_SKIP   = 3'd4;
  localparam logic [2:0] ST_PPS    = 3'd5;
  localparam logic [2:0] ST_VSS    = 3'd6;

  localparam logic [1:0] FILL_CHUNK = 2'd0;
  localparam logic [1:0] FILL_LOSS  = 2'd1;
  localparam logic [1:0] FILL_VSS   = 2'd2;

  localparam logic [2:0] CREDITS = 3'd4;

  logic run;

  assign run = !stop;

  // ==========================================================================
  // Per-port registers
  // ==========================================================================

  logic [1:0][2:0]            state;
  logic [1:0][3:0]            hdr_kind;
  logic [1:0][LINE_BITS-1:0]  hdr_line;
  logic [1:0]                 hdr_chunk;
  logic [1:0][6:0]            hdr_count;
  logic [1:0][LINE_BITS-1:0]  hdr_extra;
  logic [1:0][15:0]           hdr_config;
  logic [1:0]                 hdr_two;
  logic [1:0][3:0]            hdr_next_kind;
  logic [1:0][15:0]           hdr_next_config;
  logic [1:0][1:0]            fill_kind;
  logic [1:0][LINE_BITS-1:0]  fill_limit;
  logic [1:0][6:0]            word_count;
  logic [1:0]                 first_beat;
  logic [1:0][1:0]            frame;
  logic [1:0][1:0]            target;
  logic [1:0][1:0][LINE_BITS-1:0] expected;
  logic [1:0]                 discard;
  logic [1:0]                 joined;
  logic [1:0]                 absent;
  logic [1:0][LINE_BITS-1:0]  position;
  logic [1:0][LINE_BITS-1:0]  position_next;
  logic [1:0]                 pps_owner;
  logic [1:0]                 vss_in_open;
  logic [1:0]                 busy;
  logic [3:0][2:0]            credit;
  logic [1:0]                 pace;
  logic [1:0][1:0]            pace_phase;
  logic [1:0]                 pace_gap;
  logic [3:0]                 chunk_longer;

  // ---- per-port decisions ------------------------------------------------
  logic [1:0]                 cur_member;
  logic [1:0]                 cur_four;
  logic [1:0][LINE_BITS-1:0]  cur_height;
  logic [1:0][1:0]            bank_active;
  logic [1:0][LINE_BITS-1:0]  line_now;
  logic [1:0]                 fill_active;
  logic [1:0]                 follow_same;
  logic [1:0]                 follow_behind;
  logic [1:0][1:0][LINE_BITS-1:0] limit;
  logic [1:0][1:0]            need;
  logic [1:0][1:0]            emit;
  logic [1:0][1:0]            jump;
  logic [1:0]                 advance;
  logic [1:0]                 chunk_go;
  logic [1:0]                 chunk_wait;
  logic [1:0]                 data_beat;
  logic [1:0]                 data_end;
  logic [1:0]                 caught_up;
  logic [1:0]                 pps_request;
  logic [1:0]                 pps_beat;
  logic [1:0]                 cfg_grant;
  logic [1:0]                 cfg_pair;
  logic                       cfg_clash;
  logic [1:0]                 config_done;
  logic [1:0]                 chain;
  logic [1:0]                 vss_grant;
  logic [1:0]                 vss_join;
  logic [1:0]                 vss_open;
  logic [1:0]                 decode_discard;
  logic [1:0]                 second_chunk;
  logic [1:0]                 chunk_done;
  logic [1:0]                 event_done;

  logic [1:0]                 next_frame;
  logic                       table_free;
  logic                       opening;

  logic                       a_decides;

  // A VSS of port A that waits for a free table entry must not hold port B's VSS.
  assign a_decides  = vss_join[0] || vss_open[0];
  assign next_frame = open_frame + 2'd1;
  assign table_free = next_frame != release_frame;
  assign opening    = |vss_open;

  // ==========================================================================
  // Arbitration between the ports
  // ==========================================================================

  // configuration: port B waits a cycle only for the same register
  // A record of two writes applies both in its decode cycle.
  assign cfg_pair[0]  = hdr_next_kind[0] == REC_CONFIG;
  assign cfg_pair[1]  = hdr_next_kind[1] == REC_CONFIG;
  assign cfg_clash    = hdr_config[1][15:8] == hdr_config[0][15:8]
                        || (cfg_pair[0] && hdr_config[1][15:8] == hdr_next_config[0][15:8])
                        || (cfg_pair[1] && hdr_next_config[1][15:8] == hdr_config[0][15:8])
                        || (cfg_pair[0] && cfg_pair[1] && hdr_next_config[1][15:8] == hdr_next_config[0][15:8]);
  assign cfg_grant[0] = run && state[0] == ST_DECODE && hdr_kind[0] == REC_CONFIG && !discard[0];
  assign cfg_grant[1] = run && state[1] == ST_DECODE && hdr_kind[1] == REC_CONFIG && !discard[1]
                        && !(cfg_grant[0] && cfg_clash);

  // PPS lock, port A first
  assign pps_request[0] = run && state[0] == ST_PPS && !pps_owner[0] && !pps_owner[1];
  assign pps_request[1] = run && state[1] == ST_PPS && !pps_owner[0] && !pps_owner[1] && !pps_request[0];

  // frame decisions one port a cycle, port A first
  assign vss_grant[0] = run && state[0] == ST_VSS && !port_in_reset[0] && !port_ulps[0];
  assign vss_grant[1] = run && state[1] == ST_VSS && !port_in_reset[1] && !port_ulps[1] && !a_decides;

  // ==========================================================================
  // Port logic
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_port

    localparam int Q = 1 - p;

    logic [1:0]            dist_own;
    logic [1:0]            dist_other;
    logic [LINE_BITS:0]    loss_end;
    logic [LINE_BITS-1:0]  loss_limit;
    logic [LINE_BITS-1:0]  expected_sel;
    logic [LINE_BITS-1:0]  other_position;
    logic                  bank_sel_active;
    logic                  need_sel;
    logic [2:0]            credit_sel;
    logic                  chunk_ok;

    // ---- current frame ---------------------------------------------------
    assign cur_member[p]     = frame_members[{frame[p], 1'(p)}];
    assign cur_four[p]       = frame_four[frame[p]];
    assign cur_height[p]     = frame_height[frame[p]*LINE_BITS +: LINE_BITS];
    assign bank_active[p][0] = cur_member[p];
    assign bank_active[p][1] = cur_member[p] && cur_four[p];

    always_comb begin
      if (bank_active[p][1] && expected[p][1] < expected[p][0]) begin
        line_now[p] = expected[p][1];
      end else begin
        line_now[p] = expected[p][0];
      end
    end

    assign caught_up[p] = frame[p] == open_frame
                          && (!cur_member[p]
                              || (expected[p][0] >= cur_height[p] && expected[p][1] >= cur_height[p])
                              || (expected[p][0] >= cur_height[p] && !cur_four[p]));

    // ---- position against the other port ---------------------------------
    assign dist_own         = open_frame - frame[p];
    assign dist_other       = open_frame - target[Q];
    assign follow_same[p]   = !discard[Q] && frame[p] == target[Q];
    assign follow_behind[p] = !discard[Q] && dist_own > dist_other;

    // ---- lost-marker fill ------------------------------------------------
    assign fill_active[p] = run
                            && (state[p] == ST_FILL
                                || (state[p] == ST_IDLE && discard[p] && !fifo_valid[p]));

    for (genvar c = 0; c < 2; c++) begin : g_bank
      always_comb begin
        limit[p][c] = expected[p][c];
        if (state[p] == ST_FILL) begin
          case (fill_kind[p])
            FILL_CHUNK: begin
              if (hdr_chunk[p] == (c == 1)) begin
                limit[p][c] = fill_limit[p];
              end
            end
            FILL_LOSS: begin
              limit[p][c] = fill_limit[p];
            end
            default: begin
              if (frame[p] != target[p]) begin
                limit[p][c] = cur_height[p];
              end
            end
          endcase
        end else if (follow_same[p]) begin
          limit[p][c] = position[Q];
        end else if (follow_behind[p]) begin
          limit[p][c] = cur_height[p];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          expected[p][c] <= '0;
        end else if (clear || advance[p]) begin
          expected[p][c] <= '0;
        end else if (emit[p][c]) begin
          expected[p][c] <= expected[p][c] + 11'd1;
        end else if (jump[p][c]) begin
          expected[p][c] <= limit[p][c];
        end else if (data_end[p] && hdr_chunk[p] == (c == 1)) begin
          expected[p][c] <= hdr_line[p] + 11'd1;
        end
      end

      assign need[p][c]    = fill_active[p] && expected[p][c] < limit[p][c];
      assign emit[p][c]    = need[p][c] && bank_active[p][c] && credit[2*p+c] != 3'd0;
      assign jump[p][c]    = need[p][c] && !bank_active[p][c];
    end

    always_comb begin
      advance[p] = 1'b0;
      if (fill_active[p] && expected[p][0] >= cur_height[p] && expected[p][1] >= cur_height[p]) begin
        if (state[p] == ST_FILL) begin
          advance[p] = fill_kind[p] == FILL_VSS && frame[p] != target[p];
        end else begin
          advance[p] = follow_behind[p];
        end
      end
    end

    // ---- chunk start -----------------------------------------------------
    assign expected_sel    = hdr_chunk[p] ? expected[p][1] : expected[p][0];
    assign bank_sel_active = hdr_chunk[p] ? bank_active[p][1] : bank_active[p][0];
    assign credit_sel      = hdr_chunk[p] ? credit[2*p+1] : credit[2*p];
    assign need_sel        = hdr_chunk[p] ? need[p][1] : need[p][0];
    assign chunk_wait[p]   = run && state[p] == ST_FILL && fill_kind[p] == FILL_CHUNK && !need_sel;
    assign chunk_go[p]     = chunk_wait[p] && credit_sel != 3'd0;

    // ---- pacing of a growing chunk ----------------------------------------
    // A chunk longer than the one two slots back in its bank can stream into
    // the SRAM that the bank is reading that line from, and the write buffer
    // absorbs only a few beats. Such a chunk leaves every fourth cycle free,
    // so the read keeps a share. Chunks of one size, as at full load, are
    // never paced, and three beats in four still drain the FIFO faster than
    // the port fills it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pace[p]       <= 1'b0;
        pace_phase[p] <= 2'd0;
      end else if (clear) begin
        pace[p]       <= 1'b0;
        pace_phase[p] <= 2'd0;
      end else if (chunk_go[p]) begin
        pace[p]       <= hdr_chunk[p] ? chunk_longer[2*p+1] : chunk_longer[2*p];
        pace_phase[p] <= 2'd0;
      end else if (run && state[p] == ST_DATA) begin
        pace_phase[p] <= pace_phase[p] + 2'd1;
      end
    end

    assign pace_gap[p] = pace[p] && pace_phase[p] == 2'd3;

    // ---- FIFO side -------------------------------------------------------
    assign data_beat[p]  = run && state[p] == ST_DATA && fifo_valid[p] && !pace_gap[p];
    assign data_end[p]   = data_beat[p] && word_count[p] == 7'd1;
    assign pps_beat[p]   = run && state[p] == ST_PPS && pps_owner[p] && fifo_valid[p];

    assign fifo_ready[p] = run
                           && (state[p] == ST_IDLE
                               || chain[p]
                               || (state[p] == ST_DATA && !pace_gap[p])
                               || state[p] == ST_SKIP
                               || (state[p] == ST_PPS && pps_owner[p]));

    // ---- record parts ----------------------------------------------------
    // A chunk record of two chunks is read again for the second chunk, and
    // the second packet of a record of two short packets is decoded on its
    // own, unless both are configuration writes applied together. A
    // configuration record that is done takes the next record at once, so
    // that records of writes are read one a cycle.
    assign second_chunk[p] = hdr_kind[p] == REC_CHUNK && hdr_two[p] && !hdr_chunk[p];
    assign chunk_done[p]   = (data_beat[p] && word_count[p] == 7'd1)
                             || (run && state[p] == ST_SKIP && fifo_valid[p] && word_count[p] == 7'd1);
    assign config_done[p]  = run && state[p] == ST_DECODE && hdr_kind[p] == REC_CONFIG
                             && (discard[p] || cfg_grant[p]);
    assign event_done[p]   = (config_done[p] && !(cfg_grant[p] && cfg_pair[p]))
                             || (run && state[p] == ST_FILL && fill_kind[p] == FILL_VSS && frame[p] == target[p]);
    assign chain[p]        = config_done[p] && !(event_done[p] && hdr_next_kind[p] != 4'd0);

    // ---- record in progress ----------------------------------------------
    // The FIFO masks its read valid with this flag while it drains. It is
    // kept in its own register, loaded with its next value, so the path out
    // to the FIFO and back into the beat logic starts at a flop.
    logic header_busy;
    logic busy_next;

    assign header_busy = (fifo_data[p][63:60] == REC_CHUNK && fifo_data[p][6:0] != 7'd0)
                         || fifo_data[p][63:60] == REC_PPS;

    always_comb begin
      busy_next = busy[p];
      if (run) begin
        case (state[p])
          ST_IDLE:          busy_next = fifo_valid[p] && header_busy;
          ST_DECODE:        busy_next = chain[p] ? fifo_valid[p] && header_busy : busy[p];
          ST_DATA:          busy_next = !(chunk_done[p] && !second_chunk[p]);
          ST_SKIP:          busy_next = !(chunk_done[p] && !second_chunk[p]);
          ST_PPS:           busy_next = !(pps_beat[p] && word_count[p] == 7'd15);
          default:          busy_next = busy[p];
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[p] <= 1'b0;
      end else if (clear) begin
        busy[p] <= 1'b0;
      end else begin
        busy[p] <= busy_next;
      end
    end

    assign fifo_busy[p] = busy[p];

    // ---- decode ----------------------------------------------------------
    assign loss_end   = {1'b0, hdr_line[p]} + {1'b0, hdr_extra[p]};
    assign loss_limit = (loss_end > {1'b0, cur_height[p]}) ? cur_height[p] : loss_end[LINE_BITS-1:0];

    assign chunk_ok = !discard[p]
                      && hdr_line[p] < cur_height[p]
                      && hdr_line[p] >= expected_sel
                      && bank_sel_active
                      && hdr_count[p] != 7'd0;

    always_comb begin
      decode_discard[p] = 1'b0;
      if (state[p] == ST_DECODE && run) begin
        case (hdr_kind[p])
          REC_CHUNK: begin
            decode_discard[p] = discard[p]
                                || hdr_line[p] >= cur_height[p]
                                || hdr_line[p] < expected_sel;
          end
          REC_LOSS: begin
            decode_discard[p] = discard[p]
                                || hdr_line[p] >= cur_height[p]
                                || loss_limit <= line_now[p];
          end
          REC_CONFIG, REC_PPS: begin
            decode_discard[p] = discard[p];
          end
          default: begin
            decode_discard[p] = 1'b0;
          end
        endcase
      end
    end

    // ---- frame decision --------------------------------------------------
    // The other port's position register still shows its old frame in the
    // cycle after its own VSS decision, so a port that is still closing its
    // old frame counts as being at line 0 of its new one.
    assign other_position = (frame[Q] == target[Q]) ? position[Q] : '0;

    assign vss_join[p] = vss_grant[p]
                         && joined[Q]
                         && target[Q] == open_frame
                         && other_position <= 11'd2
                         && other_position < frame_height[open_frame*LINE_BITS +: LINE_BITS]
                         && frame_members[{open_frame, 1'(p)}]
                         && !vss_in_open[p];
    assign vss_open[p] = vss_grant[p] && !vss_join[p] && table_free;

    // ---- absence ---------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        absent[p] <= 1'b0;
      end else if (clear) begin
        absent[p] <= 1'b0;
      end else if (absent[p]) begin
        absent[p] <= port_eligible[p] && !fifo_valid[p];
      end else begin
        absent[p] <= port_eligible[p]
                     && discard[p]
                     && state[p] == ST_IDLE
                     && !fifo_valid[p]
                     && caught_up[p]
                     && !opening;
      end
    end

    // ---- state machine ---------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p]           <= ST_IDLE;
        hdr_kind[p]        <= 4'd0;
        hdr_line[p]        <= '0;
        hdr_chunk[p]       <= 1'b0;
        hdr_count[p]       <= 7'd0;
        hdr_extra[p]       <= '0;
        hdr_config[p]      <= 16'd0;
        hdr_two[p]         <= 1'b0;
        hdr_next_kind[p]   <= 4'd0;
        hdr_next_config[p] <= 16'd0;
        fill_kind[p]       <= FILL_CHUNK;
        fill_limit[p]      <= '0;
        word_count[p]      <= 7'd0;
        first_beat[p]      <= 1'b0;
      end else if (clear) begin
        state[p]      <= ST_IDLE;
        word_count[p] <= 7'd0;
        first_beat[p] <= 1'b0;
      end else if (run) begin
        case (state[p])
          ST_IDLE: begin
            // The next record is taken below.
          end

          ST_DECODE: begin
            case (hdr_kind[p])
              REC_CHUNK: begin
                if (chunk_ok) begin
                  fill_kind[p]  <= FILL_CHUNK;
                  fill_limit[p] <= hdr_line[p];
                  state[p]      <= ST_FILL;
                end else if (hdr_count[p] != 7'd0) begin
                  word_count[p] <= hdr_count[p];
                  state[p]      <= ST_SKIP;
                end else begin
                  state[p] <= ST_IDLE;
                end
              end
              REC_LOSS: begin
                if (discard[p] || hdr_line[p] >= cur_height[p]) begin
                  state[p] <= ST_IDLE;
                end else begin
                  fill_kind[p]  <= FILL_LOSS;
                  fill_limit[p] <= loss_limit;
                  state[p]      <= ST_FILL;
                end
              end
              REC_VSS: begin
                state[p] <= ST_VSS;
              end
              REC_CONFIG: begin
                if (config_done[p]) begin
                  state[p] <= ST_IDLE;
                end
              end
              REC_PPS: begin
                if (discard[p]) begin
                  word_count[p] <= 7'd16;
                  state[p]      <= ST_SKIP;
                end else begin
                  word_count[p] <= 7'd0;
                  state[p]      <= ST_PPS;
                end
              end
              default: begin
                state[p] <= ST_IDLE;
              end
            endcase
          end

          ST_FILL: begin
            case (fill_kind[p])
              FILL_CHUNK: begin
                if (chunk_go[p]) begin
                  word_count[p] <= hdr_count[p];
                  first_beat[p] <= 1'b1;
                  state[p]      <= ST_DATA;
                end
              end
              FILL_LOSS: begin
                if (!need[p][0] && !need[p][1]) begin
                  state[p] <= ST_IDLE;
                end
              end
              default: begin
                if (frame[p] == target[p]) begin
                  state[p] <= ST_IDLE;
                end
              end
            endcase
          end

          ST_DATA: begin
            if (data_beat[p]) begin
              word_count[p] <= word_count[p] - 7'd1;
              first_beat[p] <= 1'b0;
              if (word_count[p] == 7'd1) begin
                state[p] <= ST_IDLE;
              end
            end
          end

          ST_SKIP: begin
            if (fifo_valid[p]) begin
              word_count[p] <= word_count[p] - 7'd1;
              if (word_count[p] == 7'd1) begin
                state[p] <= ST_IDLE;
              end
            end
          end

          ST_PPS: begin
            if (pps_beat[p]) begin
              word_count[p] <= word_count[p] + 7'd1;
              if (word_count[p] == 7'd15) begin
                state[p] <= ST_IDLE;
              end
            end
          end

          default: begin
            // A reset or ULPS that arrives with the VSS still pending drops it.
            if (port_in_reset[p] || port_ulps[p]) begin
              state[p] <= ST_IDLE;
            end else if (vss_join[p] || vss_open[p]) begin
              fill_kind[p] <= FILL_VSS;
              state[p]     <= ST_FILL;
            end
          end
        endcase

        // Second part of a record
        if (chunk_done[p] && second_chunk[p]) begin
          hdr_chunk[p] <= 1'b1;
          state[p]     <= ST_DECODE;
        end
        if (event_done[p] && hdr_next_kind[p] != 4'd0) begin
          hdr_kind[p]      <= hdr_next_kind[p];
          hdr_config[p]    <= hdr_next_config[p];
          hdr_next_kind[p] <= 4'd0;
          state[p]         <= ST_DECODE;
        end

        // Next record
        if ((state[p] == ST_IDLE || chain[p]) && fifo_valid[p]) begin
          hdr_kind[p]        <= fifo_data[p][63:60];
          hdr_line[p]        <= fifo_data[p][58:48];
          hdr_chunk[p]       <= fifo_data[p][44];
          hdr_count[p]       <= fifo_data[p][6:0];
          hdr_extra[p]       <= fifo_data[p][42:32];
          hdr_config[p]      <= fifo_data[p][15:0];
          hdr_two[p]         <= fifo_data[p][45];
          hdr_next_kind[p]   <= fifo_data[p][35:32];
          hdr_next_config[p] <= fifo_data[p][31:16];
          state[p]           <= ST_DECODE;
        end
      end
    end

    // ---- frame position ---------------------------------------------------
    assign position_next[p] = (frame[p] == target[p]) ? line_now[p] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame[p]    <= 2'd0;
        target[p]   <= 2'd0;
        discard[p]  <= 1'b1;
        joined[p]   <= 1'b0;
        position[p] <= '0;
      end else if (clear) begin
        frame[p]    <= 2'd0;
        target[p]   <= 2'd0;
        discard[p]  <= 1'b1;
        joined[p]   <= 1'b0;
        position[p] <= '0;
      end else begin
        if (port_in_reset[p] || port_ulps[p]) begin
          discard[p] <= 1'b1;
          joined[p]  <= 1'b0;
        end else if (vss_join[p] || vss_open[p]) begin
          discard[p] <= 1'b0;
          joined[p]  <= 1'b1;
        end

        if (vss_join[p]) begin
          target[p] <= open_frame;
        end else if (vss_open[p]) begin
          target[p] <= next_frame;
        end else if (advance[p] && state[p] != ST_FILL) begin
          target[p] <= frame[p] + 2'd1;
        end

        if (advance[p]) begin
          frame[p] <= frame[p] + 2'd1;
        end

        // Loaded only when it changes, so that synthesis gates its clock
        // while the port is still (partial-update power).
        if (position_next[p] != position[p]) begin
          position[p] <= position_next[p];
        end
      end
    end

  end

  // ==========================================================================
  // Frame table
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_frame    <= 2'd0;
      frame_members <= '0;
      frame_height  <= '0;
      frame_four    <= '0;
    end else if (clear) begin
      open_frame    <= 2'd0;
      frame_members <= '0;
      frame_height  <= '0;
      frame_four    <= '0;
    end else if (opening) begin
      open_frame                        <= next_frame;
      frame_members[{next_frame, 1'b0}] <= vss_open[0] || !absent[0];
      frame_members[{next_frame, 1'b1}] <= vss_open[1] || !absent[1];
      frame_four[next_frame]            <= slice_count == 3'd4;

      // Each height is written at a fixed offset under its own select. A
      // variable offset on the left becomes a negative-offset part-select in
      // the netlist, which Verilator reads wrongly.
      for (int slot = 0; slot < 4; slot++) begin
        if (next_frame == 2'(slot)) begin
          frame_height[slot*LINE_BITS +: LINE_BITS] <= pic_height;
        end
      end
    end
  end

  assign port_absent = absent;

  // ---- ports whose VSS is in the newest frame ------------------------------
  // A port reset does not clear this, so a port that was reset after its VSS
  // opens a new frame instead of joining the frame that holds that VSS.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vss_in_open <= 2'b00;
    end else if (clear) begin
      vss_in_open <= 2'b00;
    end else if (opening) begin
      vss_in_open <= vss_open;
    end else begin
      vss_in_open <= vss_in_open | vss_join;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_credit

    localparam int P = k / 2;
    localparam int C = k % 2;

    logic       used;
    logic [6:0] words_newer;
    logic [6:0] words_older;

    assign used = emit[P][C] || (chunk_go[P] && hdr_chunk[P] == (C == 1));

    // ---- chunk lengths of the last two slots ------------------------------
    // A lost marker or an empty slot has no words to read, so it counts as
    // the longest chunk and paces nothing.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        words_newer <= 7'h7F;
        words_older <= 7'h7F;
      end else if (clear) begin
        words_newer <= 7'h7F;
        words_older <= 7'h7F;
      end else if (used) begin
        words_older <= words_newer;
        words_newer <= emit[P][C] ? 7'h7F : hdr_count[P];
      end
    end

    assign chunk_longer[k] = hdr_count[P] > words_older;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[k]     <= CREDITS;
        bank_empty[k] <= 1'b1;
      end else if (clear) begin
        credit[k]     <= CREDITS;
        bank_empty[k] <= 1'b1;
      end else begin
        if (used && !slot_free[k]) begin
          credit[k] <= credit[k] - 3'd1;
        end else if (!used && slot_free[k]) begin
          credit[k] <= credit[k] + 3'd1;
        end
        bank_empty[k] <= credit[k] == CREDITS && !used;
      end
    end

    // ---- write beat register ---------------------------------------------
    logic lost_beat;
    logic word_beat;
    logic [LINE_BITS-1:0] line_next;

    assign line_next = (state[P] == ST_DATA) ? hdr_line[P] : expected[P][C];

    assign lost_beat = emit[P][C];
    assign word_beat = data_beat[P] && hdr_chunk[P] == (C == 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_valid[k] <= 1'b0;
        bank_first[k] <= 1'b0;
        bank_last[k]  <= 1'b0;
        bank_lost[k]  <= 1'b0;
        bank_line[k]  <= '0;
      end else if (clear) begin
        bank_valid[k] <= 1'b0;
      end else begin
        bank_valid[k] <= lost_beat || word_beat;

        // The beat fields are chosen by the state alone, because the bank
        // reads them only with the valid bit. This keeps the FIFO valid,
        // which arrives late, off their selects. The line loads only when
        // it changes, so that synthesis gates its clock while the port is
        // still (partial-update power).
        if (state[P] == ST_DATA) begin
          bank_first[k] <= first_beat[P];
          bank_last[k]  <= word_count[P] == 7'd1;
          bank_lost[k]  <= 1'b0;
        end else begin
          bank_first[k] <= 1'b1;
          bank_last[k]  <= 1'b1;
          bank_lost[k]  <= 1'b1;
        end
        if (line_next != bank_line[k]) begin
          bank_line[k] <= line_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run && state[P] == ST_DATA && hdr_chunk[P] == (C == 1)) begin
        bank_data[k] <= fifo_data[P];
      end
    end

  end

  // ==========================================================================
  // Configuration and PPS outputs
  // ==========================================================================

  logic [1:0] pps_last;

  assign pps_last[0] = pps_beat[0] && word_count[0] == 7'd15;
  assign pps_last[1] = pps_beat[1] && word_count[1] == 7'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_owner <= 2'b00;
    end else if (clear) begin
      pps_owner <= 2'b00;
    end else begin
      pps_owner <= (pps_owner & ~pps_last) | pps_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write   <= 4'b0000;
      cfg_address <= '0;
      cfg_value   <= '0;
      pps_write   <= 1'b0;
      pps_index   <= 4'd0;
      pps_end     <= 1'b0;
    end else begin
      cfg_write <= {cfg_grant[1] && cfg_pair[1], cfg_grant[1], cfg_grant[0] && cfg_pair[0], cfg_grant[0]};
      if (cfg_grant[0]) begin
        cfg_address[0] <= hdr_config[0][15:8];
        cfg_value[0]   <= hdr_config[0][7:0];
        cfg_address[1] <= hdr_next_config[0][15:8];
        cfg_value[1]   <= hdr_next_config[0][7:0];
      end
      if (cfg_grant[1]) begin
        cfg_address[2] <= hdr_config[1][15:8];
        cfg_value[2]   <= hdr_config[1][7:0];
        cfg_address[3] <= hdr_next_config[1][15:8];
        cfg_value[3]   <= hdr_next_config[1][7:0];
      end

      pps_write <= |pps_beat;
      pps_end   <= |pps_last;
      if (pps_beat[1]) begin
        pps_index <= word_count[1][3:0];
      end else if (pps_beat[0]) begin
        pps_index <= word_count[0][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pps_beat[1]) begin
      pps_word <= fifo_data[1];
    end else if (pps_beat[0]) begin
      pps_word <= fifo_data[0];
    end
  end

  // ==========================================================================
  // Status events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_event   <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      stall_event   <= (chunk_wait[0] && !chunk_go[0]) || (chunk_wait[1] && !chunk_go[1]);
      discard_event <= |decode_discard;
    end
  end

endmodule
