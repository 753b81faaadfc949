// ============================================================================
// dsirx.sv  --  dual-port DSI receiver and slice merge, top level
// ============================================================================

module dsirx
  import dsirx_pkg::*;
(
  // ---- core clock, reset, BIST, status, scan (north) ---------------------
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,
  input  logic [4:0]              reg_addr,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ---- port A PPI (south, west end) --------------------------------------
  input  logic                    ppia_clk,
  input  logic                    ppia_rst_n,
  input  logic [63:0]             ppia_data,
  input  logic [7:0]              ppia_valid,
  input  logic [3:0]              ppia_active,
  input  logic [3:0]              ppia_sync,
  input  logic [3:0]              ppia_ulps_n,
  input  logic [3:0]              ppia_stop,

  // ---- port B PPI --------------------------------------------------------
  input  logic                    ppib_clk,
  input  logic                    ppib_rst_n,
  input  logic [63:0]             ppib_data,
  input  logic [7:0]              ppib_valid,
  input  logic [3:0]              ppib_active,
  input  logic [3:0]              ppib_sync,
  input  logic [3:0]              ppib_ulps_n,
  input  logic [3:0]              ppib_stop,

  // ---- PPS read port -----------------------------------------------------
  input  logic [4:0]              pps_addr,
  output logic [31:0]             pps_data,
  output logic [3:0]              pps_seq,

  // ---- decoder ports (south, below each bank) ----------------------------
  output logic [47:0]             dec0_data,
  output logic                    dec0_valid,
  input  logic                    dec0_ready,
  output logic                    dec0_sof,
  output logic                    dec0_last,
  output logic                    dec0_line_ready,
  output logic                    dec0_lost,

  output logic [47:0]             dec1_data,
  output logic                    dec1_valid,
  input  logic                    dec1_ready,
  output logic                    dec1_sof,
  output logic                    dec1_last,
  output logic                    dec1_line_ready,
  output logic                    dec1_lost,

  output logic [47:0]             dec2_data,
  output logic                    dec2_valid,
  input  logic                    dec2_ready,
  output logic                    dec2_sof,
  output logic                    dec2_last,
  output logic                    dec2_line_ready,
  output logic                    dec2_lost,

  output logic [47:0]             dec3_data,
  output logic                    dec3_valid,
  input  logic                    dec3_ready,
  output logic                    dec3_sof,
  output logic                    dec3_last,
  output logic                    dec3_line_ready,
  output logic                    dec3_lost
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic        core_rst_sync;
  logic        ppia_rst_sync;
  logic        ppib_rst_sync;
  logic [1:0]  port_hold;
  logic        ppia_rst_held_n;
  logic        ppib_rst_held_n;

  // BIST holds a port in reset through its pin path, so it works with the word clock stopped.
  reset_gate u_ppia_hold (
    .rst_n_in  (ppia_rst_n),
    .hold      (port_hold[0]),
    .test_mode (test_mode),
    .rst_n_out (ppia_rst_held_n)
  );

  reset_gate u_ppib_hold (
    .rst_n_in  (ppib_rst_n),
    .hold      (port_hold[1]),
    .test_mode (test_mode),
    .rst_n_out (ppib_rst_held_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync)
  );

  reset_sync u_ppia_reset (
    .clk       (ppia_clk),
    .rst_n_in  (ppia_rst_held_n),
    .test_mode (test_mode),
    .rst_n_out (ppia_rst_sync)
  );

  reset_sync u_ppib_reset (
    .clk       (ppib_clk),
    .rst_n_in  (ppib_rst_held_n),
    .test_mode (test_mode),
    .rst_n_out (ppib_rst_sync)
  );

  // ==========================================================================
  // Root clock gates of the top's units
  // ==========================================================================

  logic        core_enable;
  logic [1:0]  fifo_enable;
  logic        config_enable;
  logic        mbist_enable;
  logic        router_clk;
  logic        release_clk;
  logic        status_clk;
  logic        config_clk;
  logic        mbist_clk;
  logic        fifo_a_clk;
  logic        fifo_b_clk;
  logic        count_a_clk;
  logic        count_b_clk;

  clock_gate u_gate_router (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (router_clk)
  );

  clock_gate u_gate_release (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  clock_gate u_gate_status (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_gate_mbist (
    .clk         (core_clk),
    .enable      (mbist_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  clock_gate u_gate_fifo_a (
    .clk         (core_clk),
    .enable      (fifo_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (fifo_a_clk)
  );

  clock_gate u_gate_fifo_b (
    .clk         (core_clk),
    .enable      (fifo_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (fifo_b_clk)
  );

  // A port's counter synchronizers stop with its FIFO. The FIFO's enable is
  // low only while the port is in ULPS, when its Gray counters are still.
  clock_gate u_gate_count_a (
    .clk         (core_clk),
    .enable      (fifo_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (count_a_clk)
  );

  clock_gate u_gate_count_b (
    .clk         (core_clk),
    .enable      (fifo_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (count_b_clk)
  );

  // ==========================================================================
  // Shared core signals
  // ==========================================================================

  // ---- configuration in force --------------------------------------------
  logic [LINE_BITS-1:0]       pic_height;
  logic [5:0]                 chunk_div24;
  logic [2:0]                 slice_count;
  logic [1:0]                 power_policy;

  // ---- FIFO read sides ---------------------------------------------------
  logic [1:0]                 fifo_valid;
  logic [1:0][63:0]           fifo_data;
  logic [1:0]                 fifo_ready;
  logic [1:0]                 fifo_busy;
  logic [1:0]                 fifo_in_reset;
  logic [1:0]                 fifo_between;
  logic [1:0]                 fifo_run;
  logic [1:0]                 fifo_done;
  logic [1:0]                 fifo_fail;
  logic                       fifo_clear;

  // ---- BIST --------------------------------------------------------------
  logic                       mbist_wake;
  logic                       bist_busy;
  logic                       router_stop;
  logic                       state_clear;
  logic [1:0]                 hold_timeout;
  logic                       bank_bist_run;
  logic                       bank_bist_select;
  logic [3:0]                 bank_bist_done;
  logic [3:0]                 bank_bist_fail;
  logic                       table_clear;

  // ---- port counters -----------------------------------------------------
  logic [8:0][15:0]           port_a_count;
  logic [8:0][15:0]           port_b_count;
  logic [15:0]                ppia_words_lost;
  logic [15:0]                ppib_words_lost;
  logic [15:0]                port_a_words_lost;
  logic [15:0]                port_b_words_lost;

  assign fifo_between = ~fifo_busy | {2{router_stop}};

  // ==========================================================================
  // Port A front end
  // ==========================================================================

  logic         merge_a_valid;
  logic [63:0]  merge_a_data;
  logic [7:0]   merge_a_bytes;
  logic         merge_a_first;
  logic         merge_a_last;
  logic         merge_a_error;
  logic [5:0]   ppia_chunk_div24;
  logic [2:0]   ppia_slice_count;
  logic         fifo_a_wr_valid;
  logic [63:0]  fifo_a_wr_data;
  logic         fifo_a_wr_commit;
  logic         fifo_a_wr_rewind;
  logic [8:0]   fifo_a_wr_free;
  logic         fifo_a_wr_accept;

  ppi_lane_merge u_merge_a (
    .clk         (ppia_clk),
    .rst_n       (ppia_rst_sync),
    .ppi_data    (ppia_data),
    .ppi_valid   (ppia_valid),
    .ppi_active  (ppia_active),
    .ppi_sync    (ppia_sync),
    .word_valid  (merge_a_valid),
    .word_data   (merge_a_data),
    .word_bytes  (merge_a_bytes),
    .word_first  (merge_a_first),
    .word_last   (merge_a_last),
    .burst_error (merge_a_error)
  );

  handshake_sync #(.WIDTH(9), .RESET_VALUE({3'd4, 6'd40})) u_cfg_sync_a (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_sync),
    .src_data  ({slice_count, chunk_div24}),
    .dst_clk   (ppia_clk),
    .dst_rst_n (ppia_rst_sync),
    .dst_data  ({ppia_slice_count, ppia_chunk_div24})
  );

  dsi_packet_parser u_parser_a (
    .clk                  (ppia_clk),
    .rst_n                (ppia_rst_sync),
    .word_valid           (merge_a_valid),
    .word_data            (merge_a_data),
    .word_bytes           (merge_a_bytes),
    .word_first           (merge_a_first),
    .word_last            (merge_a_last),
    .burst_error          (merge_a_error),
    .cfg_chunk_div24      (ppia_chunk_div24),
    .cfg_slice_count      (ppia_slice_count),
    .wr_accept            (fifo_a_wr_accept),
    .wr_free              (fifo_a_wr_free),
    .wr_valid             (fifo_a_wr_valid),
    .wr_data              (fifo_a_wr_data),
    .wr_commit            (fifo_a_wr_commit),
    .wr_rewind            (fifo_a_wr_rewind),
    .stat_accepted        (port_a_count[1:0]),
    .stat_ecc_corrected   (port_a_count[2]),
    .stat_header_error    (port_a_count[3]),
    .stat_crc_error       (port_a_count[4]),
    .stat_dropped_no_room (port_a_count[6:5]),
    .stat_ignored         (port_a_count[8:7]),
    .stat_words_lost      (ppia_words_lost)
  );

  cdc_fifo u_fifo_a (
    .wr_clk             (ppia_clk),
    .wr_rst_n           (ppia_rst_sync),
    .rd_clk             (fifo_a_clk),
    .rd_rst_n           (core_rst_sync),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .wr_valid           (fifo_a_wr_valid),
    .wr_data            (fifo_a_wr_data),
    .wr_commit          (fifo_a_wr_commit),
    .wr_rewind          (fifo_a_wr_rewind),
    .wr_free            (fifo_a_wr_free),
    .wr_accept          (fifo_a_wr_accept),
    .rd_valid           (fifo_valid[0]),
    .rd_data            (fifo_data[0]),
    .rd_ready           (fifo_ready[0]),
    .rd_between_records (fifo_between[0]),
    .rd_clear           (fifo_clear),
    .wr_side_in_reset   (fifo_in_reset[0]),
    .bist_run           (fifo_run[0]),
    .bist_done          (fifo_done[0]),
    .bist_fail          (fifo_fail[0])
  );

  handshake_sync #(.WIDTH(16)) u_lost_sync_a (
    .src_clk   (ppia_clk),
    .src_rst_n (ppia_rst_sync),
    .src_data  (ppia_words_lost),
    .dst_clk   (status_clk),
    .dst_rst_n (core_rst_sync),
    .dst_data  (port_a_words_lost)
  );

  // ==========================================================================
  // Port B front end
  // ==========================================================================

  logic         merge_b_valid;
  logic [63:0]  merge_b_data;
  logic [7:0]   merge_b_bytes;
  logic         merge_b_first;
  logic         merge_b_last;
  logic         merge_b_error;
  logic [5:0]   ppib_chunk_div24;
  logic [2:0]   ppib_slice_count;
  logic         fifo_b_wr_valid;
  logic [63:0]  fifo_b_wr_data;
  logic         fifo_b_wr_commit;
  logic         fifo_b_wr_rewind;
  logic [8:0]   fifo_b_wr_free;
  logic         fifo_b_wr_accept;

  ppi_lane_merge u_merge_b (
    .clk         (ppib_clk),
    .rst_n       (ppib_rst_sync),
    .ppi_data    (ppib_data),
    .ppi_valid   (ppib_valid),
    .ppi_active  (ppib_active),
    .ppi_sync    (ppib_sync),
    .word_valid  (merge_b_valid),
    .word_data   (merge_b_data),
    .word_bytes  (merge_b_bytes),
    .word_first  (merge_b_first),
    .word_last   (merge_b_last),
    .burst_error (merge_b_error)
  );

  handshake_sync #(.WIDTH(9), .RESET_VALUE({3'd4, 6'd40})) u_cfg_sync_b (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_sync),
    .src_data  ({slice_count, chunk_div24}),
    .dst_clk   (ppib_clk),
    .dst_rst_n (ppib_rst_sync),
    .dst_data  ({ppib_slice_count, ppib_chunk_div24})
  );

  dsi_packet_parser u_parser_b (
    .clk                  (ppib_clk),
    .rst_n                (ppib_rst_sync),
    .word_valid           (merge_b_valid),
    .word_data            (merge_b_data),
    .word_bytes           (merge_b_bytes),
    .word_first           (merge_b_first),
    .word_last            (merge_b_last),
    .burst_error          (merge_b_error),
    .cfg_chunk_div24      (ppib_chunk_div24),
    .cfg_slice_count      (ppib_slice_count),
    .wr_accept            (fifo_b_wr_accept),
    .wr_free              (fifo_b_wr_free),
    .wr_valid             (fifo_b_wr_valid),
    .wr_data              (fifo_b_wr_data),
    .wr_commit            (fifo_b_wr_commit),
    .wr_rewind            (fifo_b_wr_rewind),
    .stat_accepted        (port_b_count[1:0]),
    .stat_ecc_corrected   (port_b_count[2]),
    .stat_header_error    (port_b_count[3]),
    .stat_crc_error       (port_b_count[4]),
    .stat_dropped_no_room (port_b_count[6:5]),
    .stat_ignored         (port_b_count[8:7]),
    .stat_words_lost      (ppib_words_lost)
  );

  cdc_fifo u_fifo_b (
    .wr_clk             (ppib_clk),
    .wr_rst_n           (ppib_rst_sync),
    .rd_clk             (fifo_b_clk),
    .rd_rst_n           (core_rst_sync),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .wr_valid           (fifo_b_wr_valid),
    .wr_data            (fifo_b_wr_data),
    .wr_commit          (fifo_b_wr_commit),
    .wr_rewind          (fifo_b_wr_rewind),
    .wr_free            (fifo_b_wr_free),
    .wr_accept          (fifo_b_wr_accept),
    .rd_valid           (fifo_valid[1]),
    .rd_data            (fifo_data[1]),
    .rd_ready           (fifo_ready[1]),
    .rd_between_records (fifo_between[1]),
    .rd_clear           (fifo_clear),
    .wr_side_in_reset   (fifo_in_reset[1]),
    .bist_run           (fifo_run[1]),
    .bist_done          (fifo_done[1]),
    .bist_fail          (fifo_fail[1])
  );

  handshake_sync #(.WIDTH(16)) u_lost_sync_b (
    .src_clk   (ppib_clk),
    .src_rst_n (ppib_rst_sync),
    .src_data  (ppib_words_lost),
    .dst_clk   (status_clk),
    .dst_rst_n (core_rst_sync),
    .dst_data  (port_b_words_lost)
  );

  // ==========================================================================
  // Router
  // ==========================================================================

  logic [1:0]                 port_ulps;
  logic [1:0]                 port_stop;
  logic [1:0]                 port_eligible;
  logic [1:0]                 port_absent;
  logic [3:0]                 cfg_write;
  logic [3:0][7:0]            cfg_address;
  logic [3:0][7:0]            cfg_value;
  logic                       pps_write;
  logic [3:0]                 pps_index;
  logic [63:0]                pps_word;
  logic                       pps_end;
  logic                       pps_switch;
  logic [3:0]                 beat_valid;
  logic [3:0]                 beat_first;
  logic [3:0]                 beat_last;
  logic [3:0]                 beat_lost;
  logic [3:0][LINE_BITS-1:0]  beat_line;
  logic [3:0][63:0]           beat_data;
  logic [3:0]                 slot_free;
  logic [3:0]                 slot_free_seen;
  logic [3:0]                 bank_empty;
  logic [1:0]                 open_frame;
  logic [7:0]                 frame_members;
  logic [4*LINE_BITS-1:0]     frame_height;
  logic [3:0]                 frame_four;
  logic [1:0]                 release_frame;
  logic                       stall_event;
  logic                       discard_event;

  chunk_router u_router (
    .clk           (router_clk),
    .rst_n         (core_rst_sync),
    .stop          (router_stop),
    .clear         (state_clear),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_busy     (fifo_busy),
    .port_in_reset (fifo_in_reset),
    .port_ulps     (port_ulps),
    .port_eligible (port_eligible),
    .port_absent   (port_absent),
    .pic_height    (pic_height),
    .slice_count   (slice_count),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_value     (cfg_value),
    .pps_write     (pps_write),
    .pps_index     (pps_index),
    .pps_word      (pps_word),
    .pps_end       (pps_end),
    .bank_valid    (beat_valid),
    .bank_first    (beat_first),
    .bank_last     (beat_last),
    .bank_lost     (beat_lost),
    .bank_line     (beat_line),
    .bank_data     (beat_data),
    .slot_free     (slot_free_seen),
    .bank_empty    (bank_empty),
    .open_frame    (open_frame),
    .frame_members (frame_members),
    .frame_height  (frame_height),
    .frame_four    (frame_four),
    .release_frame (release_frame),
    .stall_event   (stall_event),
    .discard_event (discard_event)
  );

  // ---- mid-die repeaters toward the banks --------------------------------
  localparam int BEAT_BITS = 4 + LINE_BITS + 64;

  logic [3:0]                 bank_wr_valid;
  logic [3:0]                 bank_wr_first;
  logic [3:0]                 bank_wr_last;
  logic [3:0]                 bank_wr_lost;
  logic [3:0][LINE_BITS-1:0]  bank_wr_line;
  logic [3:0][63:0]           bank_wr_data;

  // A stage loads a beat and the cycle after it, so that an idle bank's
  // stage holds its last beat with valid low and its clock stays gated.
  for (genvar k = 0; k < 4; k++) begin : g_repeat
    repeater_stage #(.WIDTH(BEAT_BITS)) u_repeat (
      .clk   (router_clk),
      .rst_n (core_rst_sync),
      .load  (beat_valid[k] || bank_wr_valid[k]),
      .d     ({beat_valid[k], beat_first[k], beat_last[k], beat_lost[k], beat_line[k], beat_data[k]}),
      .q     ({bank_wr_valid[k], bank_wr_first[k], bank_wr_last[k], bank_wr_lost[k], bank_wr_line[k],
               bank_wr_data[k]})
    );
  end

  repeater_stage #(.WIDTH(4)) u_repeat_free (
    .clk   (router_clk),
    .rst_n (core_rst_sync),
    .load  (1'b1),
    .d     (slot_free),
    .q     (slot_free_seen)
  );

  // ==========================================================================
  // Release, configuration, power, BIST, status
  // ==========================================================================

  logic [3:0]  line_done;
  logic [3:0]  release_line;
  logic        at_boundary;
  logic        line_event;
  logic        lost_event;
  logic        frame_event;
  logic        latency_valid;
  logic [5:0]  latency;
  logic [1:0]  mode;
  logic [3:0]  bank_enable;

  line_release u_release (
    .clk           (release_clk),
    .rst_n         (core_rst_sync),
    .stop          (router_stop),
    .clear         (state_clear),
    .entry_valid   (beat_valid & beat_last),
    .entry_lost    (beat_lost),
    .line_done     (line_done),
    .release_line  (release_line),
    .open_frame    (open_frame),
    .frame_members (frame_members),
    .frame_height  (frame_height),
    .frame_four    (frame_four),
    .release_frame (release_frame),
    .at_boundary   (at_boundary),
    .pps_switch    (pps_switch),
    .line_event    (line_event),
    .lost_event    (lost_event),
    .frame_event   (frame_event),
    .latency_valid (latency_valid),
    .latency       (latency)
  );

  // Also clocked in reset, so a simulation that starts from zeros still loads the reset values.
  assign config_enable = |cfg_write || pps_write || pps_end || pps_switch || !core_rst_sync;

  config_regs u_config (
    .clk          (core_clk),
    .gated_clk    (config_clk),
    .rst_n        (core_rst_sync),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_value    (cfg_value),
    .pps_write    (pps_write),
    .pps_index    (pps_index),
    .pps_word     (pps_word),
    .pps_end      (pps_end),
    .pps_switch   (pps_switch),
    .pic_height   (pic_height),
    .chunk_div24  (chunk_div24),
    .slice_count  (slice_count),
    .power_policy (power_policy),
    .pps_addr     (pps_addr),
    .pps_data     (pps_data),
    .pps_seq      (pps_seq)
  );

  power_ctrl u_power (
    .clk              (core_clk),
    .rst_n            (core_rst_sync),
    .ppia_ulps_n      (ppia_ulps_n),
    .ppib_ulps_n      (ppib_ulps_n),
    .ppia_stop        (ppia_stop),
    .ppib_stop        (ppib_stop),
    .port_reset_n     ({ppib_rst_held_n, ppia_rst_held_n}),
    .power_policy     (power_policy),
    .port_absent      (port_absent),
    .bank_empty       (bank_empty),
    .decoder_valid    ({dec3_valid, dec2_valid, dec1_valid, dec0_valid}),
    .release_boundary (at_boundary),
    .bist_busy        (bist_busy),
    .port_ulps        (port_ulps),
    .port_stop        (port_stop),
    .port_eligible    (port_eligible),
    .mode             (mode),
    .bank_enable      (bank_enable),
    .fifo_enable      (fifo_enable),
    .core_enable      (core_enable)
  );

  assign mbist_enable = bist_start || mbist_wake;

  mbist_ctrl u_mbist (
    .clk          (mbist_clk),
    .rst_n        (core_rst_sync),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .wake         (mbist_wake),
    .busy         (bist_busy),
    .router_stop  (router_stop),
    .state_clear  (state_clear),
    .port_hold    (port_hold),
    .port_ack     (fifo_in_reset),
    .hold_timeout (hold_timeout),
    .bank_run     (bank_bist_run),
    .bank_select  (bank_bist_select),
    .bank_done    (bank_bist_done),
    .bank_fail    (bank_bist_fail),
    .table_clear  (table_clear),
    .fifo_run     (fifo_run),
    .fifo_done    (fifo_done),
    .fifo_fail    (fifo_fail),
    .fifo_clear   (fifo_clear)
  );

  status_regs u_status (
    .clk               (core_clk),
    .gated_clk         (status_clk),
    .count_a_clk       (count_a_clk),
    .count_b_clk       (count_b_clk),
    .rst_n             (core_rst_sync),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata),
    .port_a_count      (port_a_count),
    .port_b_count      (port_b_count),
    .port_a_words_lost (port_a_words_lost),
    .port_b_words_lost (port_b_words_lost),
    .bist_busy         (bist_busy),
    .port_ulps         (port_ulps),
    .port_stop         (port_stop),
    .mode              (mode),
    .hold_timeout      (hold_timeout),
    .line_event        (line_event),
    .lost_event        (lost_event),
    .stall_event       (stall_event),
    .frame_event       (frame_event),
    .discard_event     (discard_event),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .slice_count       (slice_count),
    .chunk_div24       (chunk_div24),
    .power_policy      (power_policy)
  );

  // ==========================================================================
  // Slice banks
  // ==========================================================================

  slice_bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync),
    .clk_enable     (bank_enable[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .wr_valid       (bank_wr_valid[0]),
    .wr_first       (bank_wr_first[0]),
    .wr_last        (bank_wr_last[0]),
    .wr_lost        (bank_wr_lost[0]),
    .wr_line        (bank_wr_line[0]),
    .wr_data        (bank_wr_data[0]),
    .release_line   (release_line[0]),
    .table_clear    (table_clear),
    .line_done      (line_done[0]),
    .slot_free      (slot_free[0]),
    .bist_run       (bank_bist_run),
    .bist_select    (bank_bist_select),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[0]),
    .dec_data       (dec0_data),
    .dec_valid      (dec0_valid),
    .dec_ready      (dec0_ready),
    .dec_sof        (dec0_sof),
    .dec_last       (dec0_last),
    .dec_line_ready (dec0_line_ready),
    .dec_lost       (dec0_lost)
  );

  slice_bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync),
    .clk_enable     (bank_enable[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .wr_valid       (bank_wr_valid[1]),
    .wr_first       (bank_wr_first[1]),
    .wr_last        (bank_wr_last[1]),
    .wr_lost        (bank_wr_lost[1]),
    .wr_line        (bank_wr_line[1]),
    .wr_data        (bank_wr_data[1]),
    .release_line   (release_line[1]),
    .table_clear    (table_clear),
    .line_done      (line_done[1]),
    .slot_free      (slot_free[1]),
    .bist_run       (bank_bist_run),
    .bist_select    (bank_bist_select),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[1]),
    .dec_data       (dec1_data),
    .dec_valid      (dec1_valid),
    .dec_ready      (dec1_ready),
    .dec_sof        (dec1_sof),
    .dec_last       (dec1_last),
    .dec_line_ready (dec1_line_ready),
    .dec_lost       (dec1_lost)
  );

  slice_bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync),
    .clk_enable     (bank_enable[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .wr_valid       (bank_wr_valid[2]),
    .wr_first       (bank_wr_first[2]),
    .wr_last        (bank_wr_last[2]),
    .wr_lost        (bank_wr_lost[2]),
    .wr_line        (bank_wr_line[2]),
    .wr_data        (bank_wr_data[2]),
    .release_line   (release_line[2]),
    .table_clear    (table_clear),
    .line_done      (line_done[2]),
    .slot_free      (slot_free[2]),
    .bist_run       (bank_bist_run),
    .bist_select    (bank_bist_select),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[2]),
    .dec_data       (dec2_data),
    .dec_valid      (dec2_valid),
    .dec_ready      (dec2_ready),
    .dec_sof        (dec2_sof),
    .dec_last       (dec2_last),
    .dec_line_ready (dec2_line_ready),
    .dec_lost       (dec2_lost)
  );

  slice_bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync),
    .clk_enable     (bank_enable[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .wr_valid       (bank_wr_valid[3]),
    .wr_first       (bank_wr_first[3]),
    .wr_last        (bank_wr_last[3]),
    .wr_lost        (bank_wr_lost[3]),
    .wr_line        (bank_wr_line[3]),
    .wr_data        (bank_wr_data[3]),
    .release_line   (release_line[3]),
    .table_clear    (table_clear),
    .line_done      (line_done[3]),
    .slot_free      (slot_free[3]),
    .bist_run       (bank_bist_run),
    .bist_select    (bank_bist_select),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[3]),
    .dec_data       (dec3_data),
    .dec_valid      (dec3_valid),
    .dec_ready      (dec3_ready),
    .dec_sof        (dec3_sof),
    .dec_last       (dec3_last),
    .dec_line_ready (dec3_line_ready),
    .dec_lost       (dec3_lost)
  );

  // Top chains pass straight through until scan insertion stitches them.
  assign scan_out[SCAN_CHAINS-1:BANK_COUNT*BANK_SCAN_CHAINS] = scan_in[SCAN_CHAINS-1:BANK_COUNT*BANK_SCAN_CHAINS];

`ifndef SYNTHESIS
  // ---- invariants of the gated registers -----------------------------------
  logic                   reset_seen;
  logic                   checking;
  logic [3:0]             stage_load_seen;
  logic [3:0][BEAT_BITS-1:0] stage_seen;
  logic [8:0][15:0]       split_a_expect;
  logic [8:0][15:0]       split_b_expect;

  // A random start state is not a fault, so checks begin only after a reset.
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge core_clk or negedge core_rst_sync) begin
    if (!core_rst_sync) begin
      reset_seen <= 1'b1;
      checking   <= 1'b0;
    end else begin
      checking <= reset_seen;
    end
  end

  // Each byte of a split counter is the binary value of its Gray byte.
  for (genvar i = 0; i < 9; i++) begin : g_split_expect
    for (genvar b = 0; b < 16; b++) begin : g_bit
      if (b == 15 || b == 7) begin : g_top
        assign split_a_expect[i][b] = u_status.gray_a[i][b];
        assign split_b_expect[i][b] = u_status.gray_b[i][b];
      end else begin : g_rest
        assign split_a_expect[i][b] = split_a_expect[i][b+1] ^ u_status.gray_a[i][b];
        assign split_b_expect[i][b] = split_b_expect[i][b+1] ^ u_status.gray_b[i][b];
      end
    end
  end

  // A port reset, also the one BIST holds, clears the Gray counters
  // asynchronously, ahead of the count gate. The reset opens the gate within
  // four cycles, so the copies may lag only in those first cycles.
  logic [2:0] reset_edges_a;
  logic [2:0] reset_edges_b;
  logic       copies_due_a;
  logic       copies_due_b;

  always @(posedge core_clk) begin
    if (ppia_rst_sync) begin
      reset_edges_a <= 3'd0;
    end else if (reset_edges_a != 3'd7) begin
      reset_edges_a <= reset_edges_a + 3'd1;
    end
    if (ppib_rst_sync) begin
      reset_edges_b <= 3'd0;
    end else if (reset_edges_b != 3'd7) begin
      reset_edges_b <= reset_edges_b + 3'd1;
    end
  end

  assign copies_due_a = ppia_rst_sync || reset_edges_a >= 3'd4;
  assign copies_due_b = ppib_rst_sync || reset_edges_b >= 3'd4;

  // The gate cell latches its enable while core_clk is low, so the value
  // read at a rising edge decides whether the gated clock pulses.
  always @(posedge core_clk) begin
    if (checking && !u_gate_count_a.enable && !u_gate_count_a.test_enable && copies_due_a) begin
      assert (u_status.gray_a == port_a_count && u_status.split_a == split_a_expect)
        else $error("port A counters not settled behind a closed count gate");
    end
    if (checking && !u_gate_count_b.enable && !u_gate_count_b.test_enable && copies_due_b) begin
      assert (u_status.gray_b == port_b_count && u_status.split_b == split_b_expect)
        else $error("port B counters not settled behind a closed count gate");
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage_check
    always @(posedge core_clk) begin
      if (checking && !stage_load_seen[k]) begin
        assert ({bank_wr_valid[k], bank_wr_first[k], bank_wr_last[k], bank_wr_lost[k], bank_wr_line[k],
                 bank_wr_data[k]} == stage_seen[k])
          else $error("bank %0d repeater stage changed after a cycle without a beat", k);
      end
      stage_load_seen[k] <= beat_valid[k] || bank_wr_valid[k];
      stage_seen[k]      <= {bank_wr_valid[k], bank_wr_first[k], bank_wr_last[k], bank_wr_lost[k], bank_wr_line[k],
                             bank_wr_data[k]};
    end
  end
`endif

endmodule
