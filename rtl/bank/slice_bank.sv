// ============================================================================
// slice_bank.sv  --  one slice line store with decoder port
// ============================================================================

module slice_bank
  import dsirx_pkg::*;
#(
  parameter int PREFETCH_DEPTH = dsirx_pkg::PREFETCH_DEPTH
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         clk_enable,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // ---- write side (north edge) -------------------------------------------
  input  logic                         wr_valid,
  input  logic                         wr_first,
  input  logic                         wr_last,
  input  logic                         wr_lost,
  input  logic [LINE_BITS-1:0]         wr_line,
  input  logic [63:0]                  wr_data,
  input  logic                         release_line,
  input  logic                         table_clear,
  output logic                         line_done,
  output logic                         slot_free,

  // ---- BIST --------------------------------------------------------------
  input  logic                         bist_run,
  input  logic                         bist_select,
  output logic                         bist_done,
  output logic                         bist_fail,

  // ---- decoder port (south edge) -----------------------------------------
  output logic [47:0]                  dec_data,
  output logic                         dec_valid,
  input  logic                         dec_ready,
  output logic                         dec_sof,
  output logic                         dec_last,
  output logic                         dec_line_ready,
  output logic                         dec_lost
);

  // ==========================================================================
  // Clock root and scan
  // ==========================================================================

  logic bank_clk;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (clk_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign scan_out = scan_in;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic                  wr_valid_q;
  logic                  wr_first_q;
  logic                  wr_last_q;
  logic                  wr_lost_q;
  logic [LINE_BITS-1:0]  wr_line_q;
  logic [63:0]           wr_data_q;
  logic                  release_q;
  logic                  clear_q;
  logic                  bist_run_q;
  logic                  bist_select_q;

  always_ff @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid_q    <= 1'b0;
      wr_first_q    <= 1'b0;
      wr_last_q     <= 1'b0;
      wr_lost_q     <= 1'b0;
      wr_line_q     <= '0;
      release_q     <= 1'b0;
      clear_q       <= 1'b0;
      bist_run_q    <= 1'b0;
      bist_select_q <= 1'b0;
    end else begin
      wr_valid_q    <= wr_valid;
      wr_first_q    <= wr_first;
      wr_last_q     <= wr_last;
      wr_lost_q     <= wr_lost;
      wr_line_q     <= wr_line;
      release_q     <= release_line;
      clear_q       <= table_clear;
      bist_run_q    <= bist_run;
      bist_select_q <= bist_select;
    end
  end

  // The data register loads every cycle because the write inputs arrive
  // late and wr_valid cannot fan out to 64 enables in time.
  always_ff @(posedge bank_clk) begin
    wr_data_q <= wr_data;
  end

  // ==========================================================================
  // Line table
  // ==========================================================================

  logic        write_push;
  logic [8:0]  write_addr;
  logic        announce;
  logic        announce_sof;
  logic        announce_lost;
  logic        read_space;
  logic        read_request;
  logic [8:0]  read_addr;
  logic [1:0]  read_phase;
  logic        read_last;
  logic        read_grant;
  logic        drain_active;
  logic [7:0]  drain_last_index;
  logic        drain_start;
  logic        drain_done;

  line_table u_line_table (
    .clk              (bank_clk),
    .rst_n            (core_rst_n),
    .clear            (clear_q),
    .wr_valid         (wr_valid_q),
    .wr_first         (wr_first_q),
    .wr_last          (wr_last_q),
    .wr_lost          (wr_lost_q),
    .wr_line          (wr_line_q),
    .write_push       (write_push),
    .write_addr       (write_addr),
    .line_done        (line_done),
    .release_line     (release_q),
    .announce         (announce),
    .announce_sof     (announce_sof),
    .announce_lost    (announce_lost),
    .read_space       (read_space),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .read_phase       (read_phase),
    .read_last        (read_last),
    .read_grant       (read_grant),
    .drain_active     (drain_active),
    .drain_last_index (drain_last_index),
    .drain_start      (drain_start),
    .drain_done       (drain_done),
    .slot_free        (slot_free)
  );

  // ==========================================================================
  // Write buffer and SRAM arbitration
  // ==========================================================================

  logic               head_valid;
  logic [8:0]         head_addr;
  logic [63:0]        head_data;
  logic               buffer_high;
  logic               read_hit;
  logic               write_grant;
  logic [1:0]         sram_men;
  logic [1:0]         sram_wen;
  logic [1:0]         sram_ren;
  logic [1:0][7:0]    sram_addr;
  logic [1:0][63:0]   sram_din;
  logic [1:0][63:0]   sram_dout;
  logic [1:0][63:0]   sram_capture;
  logic               data_valid;
  logic [63:0]        data;
  logic [1:0]         data_phase;
  logic               data_last;

  bank_write_buffer u_write_buffer (
    .clk        (bank_clk),
    .rst_n      (core_rst_n),
    .clear      (clear_q),
    .push       (write_push),
    .push_addr  (write_addr),
    .push_data  (wr_data_q),
    .pop        (write_grant),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .high       (buffer_high),
    .probe_addr (read_addr),
    .probe_hit  (read_hit)
  );

  sram_arbiter u_arbiter (
    .clk          (bank_clk),
    .rst_n        (core_rst_n),
    .clear        (clear_q),
    .hold         (bist_run_q),
    .test_mode    (test_mode),
    .write_valid  (head_valid),
    .write_addr   (head_addr),
    .write_data   (head_data),
    .write_high   (buffer_high),
    .write_grant  (write_grant),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_hit     (read_hit),
    .read_phase   (read_phase),
    .read_last    (read_last),
    .read_grant   (read_grant),
    .sram_men     (sram_men),
    .sram_wen     (sram_wen),
    .sram_ren     (sram_ren),
    .sram_addr    (sram_addr),
    .sram_din     (sram_din),
    .sram_dout    (sram_dout),
    .capture_all  (bist_run_q),
    .sram_capture (sram_capture),
    .data_valid   (data_valid),
    .data         (data),
    .data_phase   (data_phase),
    .data_last    (data_last)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [7:0]         bist_addr;
  logic [63:0]        bist_din;
  logic [1:0]         bist_enable_q;
  logic [1:0]         bist_enable;

  always_ff @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_enable_q <= '0;
    end else begin
      bist_enable_q[0] <= bist_run_q & ~bist_select_q;
      bist_enable_q[1] <= bist_run_q & bist_select_q;
    end
  end

  assign bist_enable = bist_enable_q & {2{~test_mode}};

  sram_sp_256x64 u_sram_even (
    .clk       (bank_clk),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (sram_din[0]),
    .dout      (sram_dout[0]),
    .bist_en   (bist_enable[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_sp_256x64 u_sram_odd (
    .clk       (bank_clk),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (sram_din[1]),
    .dout      (sram_dout[1]),
    .bist_en   (bist_enable[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // ==========================================================================
  // Read path to the decoder
  // ==========================================================================

  logic               packed_valid;
  logic               packed_two;
  logic [47:0]        packed_first;
  logic [47:0]        packed_second;
  logic               fifo_valid;
  logic [47:0]        fifo_data;
  logic               fifo_pop;

  word_packer u_packer (
    .clk        (bank_clk),
    .rst_n      (core_rst_n),
    .clear      (clear_q),
    .in_valid   (data_valid),
    .in_data    (data),
    .in_phase   (data_phase),
    .in_last    (data_last),
    .out_valid  (packed_valid),
    .out_two    (packed_two),
    .out_first  (packed_first),
    .out_second (packed_second)
  );

  prefetch_fifo #(
    .DEPTH (PREFETCH_DEPTH),
    .WIDTH (48)
  ) u_prefetch (
    .clk         (bank_clk),
    .rst_n       (core_rst_n),
    .clear       (clear_q),
    .reserve     (read_grant),
    .reserve_two (read_last | (read_phase == 2'd2)),
    .space       (read_space),
    .push        (packed_valid),
    .push_two    (packed_two),
    .push_first  (packed_first),
    .push_second (packed_second),
    .pop         (fifo_pop),
    .head_valid  (fifo_valid),
    .head        (fifo_data)
  );

  decoder_port u_decoder_port (
    .clk              (bank_clk),
    .rst_n            (core_rst_n),
    .clear            (clear_q),
    .announce         (announce),
    .announce_sof     (announce_sof),
    .announce_lost    (announce_lost),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .drain_active     (drain_active),
    .drain_last_index (drain_last_index),
    .drain_start      (drain_start),
    .drain_done       (drain_done),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_sof          (dec_sof),
    .dec_last         (dec_last),
    .dec_line_ready   (dec_line_ready),
    .dec_lost         (dec_lost)
  );

  // ==========================================================================
  // BIST engine
  // ==========================================================================

  // The engine compares one cycle later than on a bare macro because the
  // selected SRAM's own capture register sits in front of it.

  mbist_engine #(
    .ADDR_BITS    (8),
    .DATA_BITS    (64),
    .READ_LATENCY (3)
  ) u_mbist (
    .clk       (bank_clk),
    .rst_n     (core_rst_n),
    .run       (bist_run_q),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (bist_select_q ? sram_capture[1] : sram_capture[0])
  );

endmodule
