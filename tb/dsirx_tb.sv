// ============================================================================
// dsirx_tb.sv  --  self-checking top-level testbench of dsirx
// ============================================================================

`timescale 1ns/1ps

module dsirx_tb;

  import dsirx_pkg::SCAN_CHAINS;
  import dsirx_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period  = 7.5;
  logic core_clk     = 1'b0;
  logic ppia_clk     = 1'b0;
  logic ppib_clk     = 1'b0;
  bit   clock_run[2] = '{1'b1, 1'b1};
  logic core_rst_n   = 1'b1;
  logic ppia_rst_n   = 1'b1;
  logic ppib_rst_n   = 1'b1;
  int   core_edges   = 0;

  // Port B trails port A by a fraction of a nanosecond, so bursts started
  // together reach the core in the same cycle or port B's later.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.4142);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(2.7183);
    forever begin
      if (clock_run[0]) ppia_clk = 1'b1;
      #(5.333);
      ppia_clk = 1'b0;
      #(5.334);
    end
  end

  initial begin
    #(3.2919);
    forever begin
      if (clock_run[1]) ppib_clk = 1'b1;
      #(5.333);
      ppib_clk = 1'b0;
      #(5.334);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [63:0]            ppia_data;
  logic [7:0]             ppia_valid;
  logic [3:0]             ppia_active;
  logic [3:0]             ppia_sync;
  logic [3:0]             ppia_ulps_n;
  logic [3:0]             ppia_stop;
  logic [63:0]            ppib_data;
  logic [7:0]             ppib_valid;
  logic [3:0]             ppib_active;
  logic [3:0]             ppib_sync;
  logic [3:0]             ppib_ulps_n;
  logic [3:0]             ppib_stop;
  logic [47:0]            dec_data[4];
  logic                   dec_valid[4];
  logic                   dec_ready[4];
  logic                   dec_sof[4];
  logic                   dec_last[4];
  logic                   dec_line_ready[4];
  logic                   dec_lost[4];
  logic [4:0]             pps_addr   = '0;
  logic [31:0]            pps_data;
  logic [3:0]             pps_seq;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;
  logic [4:0]             reg_addr   = '0;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  dsirx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .reg_addr        (reg_addr),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ppia_clk        (ppia_clk),
    .ppia_rst_n      (ppia_rst_n),
    .ppia_data       (ppia_data),
    .ppia_valid      (ppia_valid),
    .ppia_active     (ppia_active),
    .ppia_sync       (ppia_sync),
    .ppia_ulps_n     (ppia_ulps_n),
    .ppia_stop       (ppia_stop),
    .ppib_clk        (ppib_clk),
    .ppib_rst_n      (ppib_rst_n),
    .ppib_data       (ppib_data),
    .ppib_valid      (ppib_valid),
    .ppib_active     (ppib_active),
    .ppib_sync       (ppib_sync),
    .ppib_ulps_n     (ppib_ulps_n),
    .ppib_stop       (ppib_stop),
    .pps_addr        (pps_addr),
    .pps_data        (pps_data),
    .pps_seq         (pps_seq),
    .dec0_data       (dec_data[0]),
    .dec0_valid      (dec_valid[0]),
    .dec0_ready      (dec_ready[0]),
    .dec0_sof        (dec_sof[0]),
    .dec0_last       (dec_last[0]),
    .dec0_line_ready (dec_line_ready[0]),
    .dec0_lost       (dec_lost[0]),
    .dec1_data       (dec_data[1]),
    .dec1_valid      (dec_valid[1]),
    .dec1_ready      (dec_ready[1]),
    .dec1_sof        (dec_sof[1]),
    .dec1_last       (dec_last[1]),
    .dec1_line_ready (dec_line_ready[1]),
    .dec1_lost       (dec_lost[1]),
    .dec2_data       (dec_data[2]),
    .dec2_valid      (dec_valid[2]),
    .dec2_ready      (dec_ready[2]),
    .dec2_sof        (dec_sof[2]),
    .dec2_last       (dec_last[2]),
    .dec2_line_ready (dec_line_ready[2]),
    .dec2_lost       (dec_lost[2]),
    .dec3_data       (dec_data[3]),
    .dec3_valid      (dec_valid[3]),
    .dec3_ready      (dec_ready[3]),
    .dec3_sof        (dec_sof[3]),
    .dec3_last       (dec_last[3]),
    .dec3_line_ready (dec_line_ready[3]),
    .dec3_lost       (dec_lost[3])
  );

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  ppi_lane_driver u_drive_a (
    .clk    (ppia_clk),
    .data   (ppia_data),
    .valid  (ppia_valid),
    .active (ppia_active),
    .sync   (ppia_sync),
    .ulps_n (ppia_ulps_n),
    .stop   (ppia_stop)
  );

  ppi_lane_driver u_drive_b (
    .clk    (ppib_clk),
    .data   (ppib_data),
    .valid  (ppib_valid),
    .active (ppib_active),
    .sync   (ppib_sync),
    .ulps_n (ppib_ulps_n),
    .stop   (ppib_stop)
  );

  for (genvar k = 0; k < 4; k++) begin : g_monitor
    decoder_monitor #(.INDEX(k)) u_monitor (
      .clk        (core_clk),
      .data       (dec_data[k]),
      .valid      (dec_valid[k]),
      .ready      (dec_ready[k]),
      .sof        (dec_sof[k]),
      .last       (dec_last[k]),
      .line_ready (dec_line_ready[k]),
      .lost       (dec_lost[k])
    );
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  dsirx_model model;
  string      test_name       = "workload";
  int         seed            = 1;
  int         chunk_div       = 40;
  int         height          = 8;
  int         gap_cycles      = 4;

  // core counters as seen at the decoder pins
  int         line_pulses     = 0;
  int         lost_pulses     = 0;
  int         frames_done     = 0;
  int         consumed[4]     = '{0, 0, 0, 0};
  bit         data_released   = 1'b0;
  longint     core_released   = 0;
  bit         phase_seen[2]   = '{1'b0, 1'b0};

  // register expectations
  bit [31:0]  config_expect   = 32'h0004_2803;
  bit [31:0]  config_before   = 32'h0004_2803;
  bit         config_settling = 1'b0;
  bit         stalls_zero     = 1'b0;
  bit [31:0]  status_expect   = 32'h0000_0060;
  bit         discard_some    = 1'b0;
  bit         discard_free    = 1'b0;
  bit [31:0]  reg_seen[32];
  bit         reg_valid[32];
  longint     reg_settle[32];
  bit         reg_manual      = 1'b0;
  logic [4:0] reg_manual_addr = '0;
  logic [4:0] reg_prev        = '0;
  int         reg_sweep       = 0;

  // PPS tracking
  octet_t     pps_now[128];
  octet_t     pps_last[128];
  int         seq_now         = 0;
  logic [4:0] pps_prev        = '0;
  logic [4:0] pps_prev2       = '0;
  bit         pps_manual      = 1'b0;
  logic [4:0] pps_manual_addr = '0;

  // BIST tracking
  bit         bist_armed      = 1'b0;
  bit         bist_seen_done  = 1'b0;
  longint     bist_start_cycle = 0;
  longint     bist_low_cycle  = -1;

  // The SRAM that the fault bench breaks in the next BIST (-1 none), and
  // the result expected from the BIST that last started and the one before.
  int         faulted_sram    = -1;
  bit         fail_expected   = 1'b0;
  bit         fail_before     = 1'b0;

  // ---- core cycle and reset state ------------------------------------------

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n)
      core_edges = 0;
    else if (core_edges < 3)
      core_edges++;
    core_held = core_edges <= 2;
  end

  always @(negedge core_rst_n) begin
    core_edges = 0;
    core_held  = 1'b1;
  end

  // ---- release counts at the pins ------------------------------------------

  always @(negedge core_clk) begin
    bit any_ready;
    bit any_lost;
    any_ready = 1'b0;
    any_lost  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (dec_line_ready[k] === 1'b1) any_ready = 1'b1;
      if (dec_line_ready[k] === 1'b1 && dec_lost[k] === 1'b1) any_lost = 1'b1;
    end
    if (core_held) begin
      line_pulses = 0;
      lost_pulses = 0;
    end else if (judging) begin
      if (any_ready) line_pulses++;
      if (any_lost) lost_pulses++;
    end
  end

  // ==========================================================================
  // Status register port
  // ==========================================================================

  function automatic bit counter_address(int address);
    return address inside {[5'h02:5'h0F], 5'h13, 5'h14, 5'h15, 5'h16};
  endfunction

  function automatic void forget_registers(bit core, bit port_a, bit port_b);
    for (int address = 0; address < 32; address++) begin
      bit port_a_reg;
      bit port_b_reg;
      port_a_reg = address inside {[5'h02:5'h07], 5'h14};
      port_b_reg = address inside {[5'h08:5'h0D], 5'h15};
      if ((core && !port_a_reg && !port_b_reg) || (port_a && port_a_reg) || (port_b && port_b_reg)) begin
        reg_valid[address]  = 1'b0;
        reg_settle[address] = core_cycle + 64;
      end
    end
  endfunction

  function automatic void check_rdata(int address, logic [31:0] value);
    if (core_held) begin
      if (value !== 32'h0)
        bench_error($sformatf("reg_rdata %h at address %h during core reset", value, address));
      return;
    end
    if ($isunknown(value)) begin
      bench_error($sformatf("reg_rdata unknown at address %h", address));
      return;
    end
    case (address)
      REG_ID:           if (value !== CHIP_ID) bench_error($sformatf("ID register reads %h", value));
      REG_STATUS:       if (value[31:9] != 0) bench_error($sformatf("status register reads %h", value));
      REG_WRITE_STALLS: if (stalls_zero && value != 0) bench_error($sformatf("bank write stalls %0d", value));
      REG_RELEASE_MAX:  if (value != 0 && value != 9) bench_error($sformatf("release latency maximum %0d, expected 9", value));
      REG_CONFIG: begin
        if (value !== config_expect && value !== config_before && !config_settling)
          bench_error($sformatf("configuration readback %h, expected %h", value, config_expect));
      end
      default: ;
    endcase
    if (address > REG_DISCARDED && value != 0)
      bench_error($sformatf("unused address %h reads %h", address, value));
    if (counter_address(address) || address == REG_RELEASE_MAX || address == REG_WRITE_STALLS) begin
      if (value[31:16] != 0)
        bench_error($sformatf("counter %h reads %h", address, value));
      if (reg_valid[address] && value < reg_seen[address] && core_cycle > reg_settle[address])
        bench_error($sformatf("counter %h went back from %0d to %0d", address, reg_seen[address], value));
    end
    reg_seen[address]  = value;
    reg_valid[address] = 1'b1;
  endfunction

  // The register read in each cycle answers the address of the cycle before.
  always @(negedge core_clk) begin
    if (judging) check_rdata(reg_prev, reg_rdata);
    if (reg_manual) begin
      reg_addr = reg_manual_addr;
    end else begin
      reg_sweep = (reg_sweep + 1) % 25;
      reg_addr  = reg_sweep < 24 ? 5'(reg_sweep) : 5'h1F;
    end
    reg_prev = reg_addr;
  end

  task automatic read_register(input int address, output bit [31:0] value);
    reg_manual      = 1'b1;
    reg_manual_addr = 5'(address);
    @(negedge core_clk);
    @(negedge core_clk);
    value      = reg_rdata;
    reg_manual = 1'b0;
  endtask

  // ==========================================================================
  // PPS read port
  // ==========================================================================

  // The address is registered at the pins, so the data of each cycle answers
  // the address of two cycles before, read from the copy of the cycle before.
  always @(negedge core_clk) begin
    bit          sof_pulse;
    bit [31:0]   word_want;
    octet_t      bytes[128];
    sof_pulse = 1'b0;
    for (int k = 0; k < 4; k++)
      if (dec_line_ready[k] === 1'b1 && dec_sof[k] === 1'b1) sof_pulse = 1'b1;

    if (judging && core_held) begin
      foreach (pps_now[i]) pps_now[i] = 8'h00;
      seq_now = 0;
      if (pps_data !== 32'h0 || pps_seq !== 4'h0)
        bench_error("pps_data or pps_seq not zero during core reset");
    end else if (judging) begin
      word_want = {pps_last[4*pps_prev2+3], pps_last[4*pps_prev2+2], pps_last[4*pps_prev2+1], pps_last[4*pps_prev2]};
      if (sof_pulse && model.pps_at_sof(bytes)) begin
        pps_now = bytes;
        seq_now = (seq_now + 1) % 16;
      end
      if (pps_seq !== 4'(seq_now))
        bench_error($sformatf("pps_seq %h, expected %0d", pps_seq, seq_now));
      if (pps_data !== word_want)
        bench_error($sformatf("pps_data %h at word %0d, expected %h", pps_data, pps_prev2, word_want));
    end

    pps_last  = pps_now;
    pps_prev2 = pps_prev;
    pps_addr  = pps_manual ? pps_manual_addr : 5'($urandom_range(31, 0));
    pps_prev  = pps_addr;
  end

  // ==========================================================================
  // BIST port
  // ==========================================================================

  always @(negedge core_clk) begin
    if (judging && core_held) begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        bench_error("bist_done or bist_fail high during core reset");
    end else if (judging) begin
      // bist_fail may keep the previous result until the start has been
      // taken, is low during a BIST of fault-free SRAMs and holds the result
      // from bist_done to the next start.
      if (bist_armed && !bist_seen_done && core_cycle - bist_start_cycle <= 2) begin
        if (bist_fail !== 1'b0 && bist_fail !== fail_before)
          bench_error("bist_fail unknown or set at a BIST start");
      end else if (bist_armed && !bist_seen_done) begin
        if (!fail_expected && bist_fail !== 1'b0)
          bench_error("bist_fail set");
      end else if (bist_fail !== fail_expected) begin
        bench_error($sformatf("bist_fail %b after bist_done, expected %b", bist_fail, fail_expected));
      end
      if (!bist_armed && bist_done !== 1'b0)
        bench_error("bist_done without a BIST run");
      if (bist_armed && bist_done === 1'b1 && !bist_seen_done) begin
        bist_seen_done = 1'b1;
        $display("%t bist_done after %0d cycles, bist_fail %b", $realtime, core_cycle - bist_start_cycle, bist_fail);
      end
      if (bist_armed && !bist_seen_done && core_cycle - bist_start_cycle > 10000)
        bench_error("bist_done later than 10,000 cycles after the start");
      if (bist_armed && bist_seen_done && bist_start === 1'b1 && bist_done !== 1'b1)
        bench_error("bist_done fell while bist_start is high");
      if (bist_low_cycle >= 0 && core_cycle - bist_low_cycle > 4 && bist_done !== 1'b0)
        bench_error("bist_done still high after bist_start fell");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic port_idle(int port, int cycles);
    if (port == PORT_A) u_drive_a.idle(cycles);
    else                u_drive_b.idle(cycles);
  endtask

  task automatic send(int port, dsi_packet packets[$], int gap = -1, int forced_skew = -1);
    octet_queue_t bytes;
    foreach (packets[i]) begin
      octet_queue_t part;
      part = packets[i].bytes();
      foreach (part[j]) bytes.push_back(part[j]);
    end
    void'(model.port_burst(port, packets));
    if (port == PORT_A) u_drive_a.burst(bytes, forced_skew);
    else                u_drive_b.burst(bytes, forced_skew);
    port_idle(port, gap < 0 ? gap_cycles : gap);
  endtask

  task automatic send_one(int port, dsi_packet packet, int gap = -1);
    dsi_packet packets[$];
    packets.push_back(packet);
    send(port, packets, gap);
  endtask

  function automatic int line_bytes(int port);
    return model.ports[port].slices * model.ports[port].chunk_bytes;
  endfunction

  // word clocks a full-rate line takes
  function automatic int line_cycles(int port);
    return (line_bytes(port) + 10 + 7) / 8 + 4 + gap_cycles;
  endfunction

  function automatic dsi_packet pixel(int port, int frame, int line, int bytes = -1);
    octet_queue_t payload;
    int           count;
    count = bytes < 0 ? line_bytes(port) : bytes;
    for (int i = 0; i < count; i++) payload.push_back(payload_byte(seed, port, frame, line, i));
    return long_packet(DT_PIXEL, payload);
  endfunction

  function automatic dsi_packet pps_packet(int pic_height, int chunk_bytes, int tag);
    octet_queue_t bytes;
    for (int i = 0; i < 128; i++) bytes.push_back(payload_byte(seed, 7, tag, 1, i));
    bytes[6]  = 8'(pic_height >> 8);
    bytes[7]  = 8'(pic_height);
    bytes[20] = 8'(chunk_bytes >> 8);
    bytes[21] = 8'(chunk_bytes);
    return long_packet(DT_PPS, bytes);
  endfunction

  task automatic send_line(int port, int frame, int line, bit eotp = 1'b0);
    dsi_packet packets[$];
    packets.push_back(short_packet(DT_HSS));
    packets.push_back(pixel(port, frame, line));
    if (eotp) packets.push_back(short_packet(DT_EOTP, 8'h0F, 8'h0F));
    send(port, packets);
  endtask

  task automatic send_bad_line(int port, int frame, int line);
    dsi_packet packet;
    packet = pixel(port, frame, line);
    packet.crc_error = 1'b1;
    send(port, '{short_packet(DT_HSS), packet});
  endtask

  // vertical blanking line: an HSS alone, then the rest of a line time
  task automatic send_blank_line(int port);
    send_one(port, short_packet(DT_HSS), line_cycles(port) - 2);
  endtask

  task automatic send_vss(int port);
    send_one(port, short_packet(DT_VSS));
  endtask

  task automatic send_lines(int port, int frame, int first, int last);
    for (int line = first; line <= last; line++) send_line(port, frame, line, line % 3 == 1);
  endtask

  task automatic send_frame(int port, int frame, int back_porch = 0, int front_porch = 0);
    send_vss(port);
    repeat (back_porch) send_blank_line(port);
    send_lines(port, frame, 0, height - 1);
    repeat (front_porch) send_blank_line(port);
  endtask

  task automatic wait_lines(int port, int lines);
    port_idle(port, lines * line_cycles(port));
  endtask

  task automatic note_config();
    config_before = config_expect;
    config_expect = model.config_readback();
    fork
      begin
        #(1500.0);
        config_before = config_expect;
      end
    join_none
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    #(1.0);
    core_rst_n = 1'b0;
    ppia_rst_n = 1'b0;
    ppib_rst_n = 1'b0;
    core_held  = 1'b1;
    repeat (8) @(negedge ppia_clk);
    repeat (4) @(negedge core_clk);
    judging = 1'b1;
    forget_registers(1'b1, 1'b1, 1'b1);
    @(negedge ppia_clk);
    ppia_rst_n = 1'b1;
    @(negedge ppib_clk);
    ppib_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  // A reset pin low for eight cycles of its clock. The returned falling
  // edge is the last before the first sampling edge of the domain. With
  // early set, a one-word EoTp burst is at the pins at the second rising
  // edge, where the domain is still in reset and must not count it.
  task automatic pulse_port_reset(int port, bit early = 1'b0);
    octet_queue_t bytes;
    bytes = short_packet(DT_EOTP, 8'h0F, 8'h0F).bytes();
    if (port == PORT_A) begin
      ppia_rst_n = 1'b0;
      repeat (8) @(negedge ppia_clk);
      ppia_rst_n = 1'b1;
      if (early) u_drive_a.burst(bytes, 0, 1'b0);
      else       @(negedge ppia_clk);
    end else begin
      ppib_rst_n = 1'b0;
      repeat (8) @(negedge ppib_clk);
      ppib_rst_n = 1'b1;
      if (early) u_drive_b.burst(bytes, 0, 1'b0);
      else       @(negedge ppib_clk);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic wait_lines_seen(int decoder, int count, int timeout_cycles, string what);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (observed[decoder].size() < count && core_cycle < limit) @(negedge core_clk);
    if (observed[decoder].size() < count)
      bench_error($sformatf("%s: decoder %0d saw %0d lines, expected %0d", what, decoder,
                            observed[decoder].size(), count));
  endtask

  function automatic bit words_match(int decoder, int index, expected_line expected, observed_line seen);
    string where;
    where = $sformatf("decoder %0d frame %0d line %0d", decoder, expected.frame, expected.line);
    if (!seen.cut && seen.words.size() != expected.words.size()) begin
      bench_error($sformatf("%s: %0d words, expected %0d", where, seen.words.size(), expected.words.size()));
      return 1'b0;
    end
    if (seen.words.size() > expected.words.size()) begin
      bench_error($sformatf("%s: %0d words in a cut line of %0d", where, seen.words.size(), expected.words.size()));
      return 1'b0;
    end
    foreach (seen.words[w]) begin
      if (seen.words[w] !== expected.words[w]) begin
        bench_error($sformatf("%s: word %0d is %h, expected %h", where, w, seen.words[w], expected.words[w]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Released lines drain at the decoders' random ready, so a full compare
  // waits for every started line to close instead of a fixed time. A line
  // that never closes is still reported once the limit has passed.
  task automatic wait_lines_closed(int timeout_cycles);
    longint limit;
    bit     open;
    limit = core_cycle + timeout_cycles;
    do begin
      open = 1'b0;
      foreach (observed[k, i])
        if (!observed[k][i].lost && !observed[k][i].closed && !observed[k][i].cut) open = 1'b1;
      if (open) @(negedge core_clk);
    end while (open && core_cycle < limit);
  endtask

  // Compares every decoder with the model and starts a new epoch. With
  // prefix set, the observed lines may stop short of the expected ones.
  task automatic compare_decoders(bit prefix, int min_lines = 0, int upto_frame = -1);
    expected_line expected[4][$];
    int           frame_seen[int];
    int           frame_size[int];

    if (!prefix) wait_lines_closed(4000);
    model.release_frames(expected);
    for (int k = 0; k < 4; k++) begin
      if (upto_frame >= 0) begin
        expected_line kept[$];
        foreach (expected[k][i]) if (expected[k][i].frame <= upto_frame) kept.push_back(expected[k][i]);
        expected[k] = kept;
      end
      repeat (consumed[k]) void'(expected[k].pop_front());
      consumed[k] += prefix ? observed[k].size() : expected[k].size();
    end
    for (int k = 0; k < 4; k++) begin
      int shown;
      shown = 0;
      if (!prefix && observed[k].size() != expected[k].size())
        bench_error($sformatf("decoder %0d: %0d lines released, expected %0d", k, observed[k].size(), expected[k].size()));
      if (prefix && observed[k].size() > expected[k].size())
        bench_error($sformatf("decoder %0d: %0d lines released, at most %0d expected", k, observed[k].size(), expected[k].size()));
      if (expected[k].size() > 0 && observed[k].size() < min_lines)
        bench_error($sformatf("decoder %0d: %0d lines released, at least %0d expected", k, observed[k].size(), min_lines));

      foreach (expected[k][i]) begin
        expected_line want;
        observed_line seen;
        want = expected[k][i];
        if (k == 0 || !frame_size.exists(want.frame)) frame_size[want.frame] = want.line + 1;
        if (i >= observed[k].size()) continue;
        seen = observed[k][i];
        if (k == 0 || !frame_seen.exists(want.frame)) frame_seen[want.frame] = want.line + 1;
        if (seen.sof != want.sof || (!want.either && seen.lost != want.lost)) begin
          if (shown++ < 3)
            bench_error($sformatf("decoder %0d frame %0d line %0d: sof %0d lost %0d, expected sof %0d lost %0d",
                                  k, want.frame, want.line, seen.sof, seen.lost, want.sof, want.lost));
          continue;
        end
        if (seen.cut && !prefix)
          bench_error($sformatf("decoder %0d frame %0d line %0d: line cut", k, want.frame, want.line));
        if (!seen.lost && !seen.closed && !prefix)
          bench_error($sformatf("decoder %0d frame %0d line %0d: line not finished", k, want.frame, want.line));
        if (!seen.lost) begin
          data_released = 1'b1;
          if (!words_match(k, i, want, seen)) shown++;
        end
        if (want.either && seen.lost && i + 1 < expected[k].size() && i + 1 < observed[k].size()) begin
          if (expected[k][i+1].either && !observed[k][i+1].lost)
            bench_error($sformatf("decoder %0d frame %0d line %0d: data after a lost line", k, want.frame, want.line + 1));
        end
      end
    end

    // every active decoder sees a release in the same cycle
    begin
      longint release_at[int];
      bit     shown_release;
      shown_release = 1'b0;
      for (int k = 0; k < 4; k++) begin
        foreach (observed[k][i]) begin
          int key;
          if (i >= expected[k].size()) break;
          key = expected[k][i].frame * 4096 + expected[k][i].line;
          if (!release_at.exists(key))
            release_at[key] = observed[k][i].release_cycle;
          else if (release_at[key] != observed[k][i].release_cycle && !shown_release) begin
            bench_error($sformatf("frame %0d line %0d not released in the same cycle at every decoder",
                                  expected[k][i].frame, expected[k][i].line));
            shown_release = 1'b1;
          end
        end
      end
    end

    foreach (frame_size[f]) if (frame_seen.exists(f) && frame_seen[f] == frame_size[f]) frames_done++;
    foreach (observed[k]) observed[k] = {};
  endtask

  // ---- registers at a quiet moment -----------------------------------------

  task automatic check_registers(bit expect_latency = 1'b1);
    bit [31:0] value;
    repeat (64) @(negedge core_clk);
    for (int address = 0; address < 32; address++) begin
      bit [31:0] want;
      bit        known;
      read_register(address, value);
      known = 1'b1;
      want  = 32'h0;
      case (address)
        REG_ID:           want = CHIP_ID;
        REG_STATUS:       want = status_expect;
        REG_LINES:        want = line_pulses;
        REG_LINES_LOST:   want = lost_pulses;
        REG_WRITE_STALLS: known = stalls_zero;
        REG_RELEASE_MAX: begin
          known = 1'b0;
          if (expect_latency && data_released && value != 9)
            bench_error($sformatf("release latency maximum %0d, expected 9", value));
        end
        REG_CONFIG:       want = config_expect;
        REG_FRAMES:       want = frames_done;
        REG_IGNORED_A:    want = model.port_register(PORT_A, CNT_IGNORED);
        REG_IGNORED_B:    want = model.port_register(PORT_B, CNT_IGNORED);
        REG_DISCARDED: begin
          known = !discard_some && !discard_free;
          want  = 0;
          if (discard_some && value == 0) bench_error("no record discarded by the core");
        end
        default: begin
          if (address >= REG_PORT_A && address < REG_PORT_A + 6)
            want = model.port_register(PORT_A, address - REG_PORT_A);
          else if (address >= REG_PORT_B && address < REG_PORT_B + 6)
            want = model.port_register(PORT_B, address - REG_PORT_B);
        end
      endcase
      if (known && value !== want)
        bench_error($sformatf("register %h reads %h, expected %h", address, value, want));
    end
  endtask

  task automatic report_figures();
    real       worst;
    bit [31:0] value_a;
    bit [31:0] value_b;
    worst = 0.0;
    foreach (observed[k]) foreach (observed[k][i]) begin
      observed_line line;
      line = observed[k][i];
      if (!line.lost && line.closed && !line.cut && line.ready_steady && line.words.size() == 160) begin
        real cycles;
        cycles = real'(line.last_cycle - line.first_cycle + 1) / 160.0;
        if (cycles > worst) worst = cycles;
      end
    end
    $display("FIGURE dec_cycles_per_word %0.3f", worst);
    read_register(REG_RELEASE_MAX, value_a);
    $display("FIGURE release_cycles %0d", value_a);
    read_register(REG_PORT_A + CNT_WORDS_LOST, value_a);
    read_register(REG_PORT_B + CNT_WORDS_LOST, value_b);
    $display("FIGURE port_words_lost %0d", value_a + value_b);
    read_register(REG_WRITE_STALLS, value_a);
    $display("FIGURE bank_write_stalls %0d", value_a);
    if (worst > 2.0) bench_error($sformatf("decoder line took %0.3f cycles a word", worst));
    if (worst == 0.0) bench_error("no full decoder line with ready held high");
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  // The first frame after reset always has the reset height of 1,080 lines,
  // because the FIFO write sides wait for a VSS before they take the PPS.
  // It is closed at once by a second VSS and released lost.
  task automatic start_up(bit port_b_on = 1'b1, bit do_reset = 1'b1);
    if (do_reset) reset_all();
    fork
      begin
        send_vss(PORT_A);
        send(PORT_A, '{pps_packet(height, chunk_div * 24, 0), config_write(CFG_CHUNK_SIZE, 8'(chunk_div))});
      end
      if (port_b_on) send_vss(PORT_B);
    join
    note_config();
    #(2500.0);
    fork
      send_vss(PORT_A);
      if (port_b_on) send_vss(PORT_B);
    join
    wait_lines_seen(0, 1080, 20000, "reset frame");
    compare_decoders(1'b0, 0, 0);
    repeat (20) @(negedge core_clk);
  endtask

  task automatic wait_mode(int mode, int timeout_cycles);
    bit [31:0] value;
    longint    limit;
    limit = core_cycle + timeout_cycles;
    value = 32'hFFFF_FFFF;
    while (core_cycle < limit) begin
      read_register(REG_STATUS, value);
      if (value[4:3] == 2'(mode)) break;
    end
    if (value[4:3] != 2'(mode))
      bench_error($sformatf("power mode %0d, expected %0d", value[4:3], mode));
  endtask

  task automatic set_ready(int percent);
    foreach (ready_percent[k]) ready_percent[k] = percent;
  endtask

  // Both drivers start on the rising edges that follow one port B falling
  // edge, so port A leads by the fixed clock phase.
  task automatic send_together(dsi_packet packets_a[$], dsi_packet packets_b[$], int delay_b = 0);
    octet_queue_t bytes_a;
    octet_queue_t bytes_b;
    foreach (packets_a[i]) begin
      octet_queue_t part;
      part = packets_a[i].bytes();
      foreach (part[j]) bytes_a.push_back(part[j]);
    end
    foreach (packets_b[i]) begin
      octet_queue_t part;
      part = packets_b[i].bytes();
      foreach (part[j]) bytes_b.push_back(part[j]);
    end
    config_settling = 1'b1;
    if (delay_b >= 0) begin
      void'(model.port_burst(PORT_A, packets_a));
      void'(model.port_burst(PORT_B, packets_b));
    end else begin
      void'(model.port_burst(PORT_B, packets_b));
      void'(model.port_burst(PORT_A, packets_a));
    end
    @(negedge ppib_clk);
    fork
      begin
        if (delay_b < 0) u_drive_a.idle(-delay_b);
        u_drive_a.burst(bytes_a, 0);
      end
      begin
        if (delay_b > 0) u_drive_b.idle(delay_b);
        u_drive_b.burst(bytes_b, 0);
      end
    join
  endtask

  // Two writes close together may show the earlier one for a few cycles, so
  // the sweep leaves register 0x12 alone until this check.
  task automatic check_config(string what);
    bit [31:0] value;
    #(1500.0);
    read_register(REG_CONFIG, value);
    if (value !== model.config_readback())
      bench_error($sformatf("%s: configuration readback %h, expected %h", what, value, model.config_readback()));
    config_settling = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- workload --------------------------------------------------------------

  task automatic run_workload();
    stalls_zero = 1'b1;
    chunk_div   = 40;
    height    = 8;
    start_up();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    fork
      begin
        send_lines(PORT_A, 1, 0, height - 1);
        send_frame(PORT_A, 2);
      end
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, height - 1);
        send_frame(PORT_B, 2);
      end
    join
    wait_lines_seen(0, 2 * height, 4000, "workload");
    repeat (400) @(negedge core_clk);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    report_figures();
    compare_decoders(1'b0);
    check_registers();
  endtask

  // ---- partial update ---------------------------------------------------------

  // Frame 1 runs in full load while decoder 2 holds ready low over its last
  // line, so partial update may start only after that line has drained.
  task automatic run_partial();
    longint held_until;
    chunk_div = 40;
    height    = 8;
    start_up();
    fork
      send_lines(PORT_A, 1, 0, height - 1);
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, height - 2);
        ready_percent[2] = 0;
        send_line(PORT_B, 1, height - 1);
        wait_lines(PORT_B, 1);
        u_drive_b.enter_ulps();
        model.port_ulps(PORT_B);
        repeat (8) @(negedge ppib_clk);
        clock_run[1] = 1'b0;
      end
    join
    wait_lines_seen(2, height, 3000, "partial update, frame 1");
    repeat (300) @(negedge core_clk);
    check_status_now(32'h0000_0024, "decoder 2 still holds a line");
    hold_last_words(2, height - 1);
    release_last_words(2, height - 1, 32'h0000_0024, "decoder 2 holds the last words of a line");
    ready_percent[2] = 100;
    wait_mode(1, 1500);
    stopped[2] = 1'b1;
    stopped[3] = 1'b1;
    $display("FIGURE partial_start_ns %0d", longint'($realtime));

    // frames 2 and 3 on port A alone
    send_frame(PORT_A, 2, 1, 0);
    send_frame(PORT_A, 3, 1, 0);
    wait_lines_seen(0, 3 * height, 4000, "partial update");
    repeat (400) @(negedge core_clk);
    $display("FIGURE partial_end_ns %0d", longint'($realtime));
    compare_decoders(1'b0);
    status_expect = 32'h0000_002C;
    check_registers();
    partial_resets();
  endtask

  // ---- idle -------------------------------------------------------------------

  task automatic run_idle();
    bit [31:0] value;
    reset_all();
    fork
      send_eotp(PORT_A);
      send_eotp(PORT_B);
    join
    fork
      u_drive_a.enter_ulps();
      u_drive_b.enter_ulps();
    join
    repeat (8) @(negedge ppia_clk);
    clock_run[0] = 1'b0;
    clock_run[1] = 1'b0;
    wait_mode(2, 400);
    foreach (stopped[k]) stopped[k] = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (3000) @(negedge core_clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    compare_decoders(1'b0);
    status_expect = 32'h0000_0016;
    check_registers(1'b0);

    // port A wakes up, port B stays in ULPS
    clock_run[0] = 1'b1;
    repeat (4) @(negedge ppia_clk);
    u_drive_a.exit_ulps();
    stopped[0] = 1'b0;
    stopped[1] = 1'b0;
    wait_mode(1, 200);
    read_register(REG_STATUS, value);
    if (value[2:1] != 2'b10) bench_error($sformatf("status %h after port A left ULPS", value));
    idle_resets();
  endtask

  // ---- error injection --------------------------------------------------------

  task automatic send_cut(int port, dsi_packet packets[$], int cut_bytes);
    octet_queue_t bytes;
    foreach (packets[i]) begin
      octet_queue_t part;
      part = packets[i].bytes();
      foreach (part[j]) bytes.push_back(part[j]);
    end
    repeat (cut_bytes) void'(bytes.pop_back());
    packets[packets.size() - 1].crc_error = 1'b1;
    void'(model.port_burst(port, packets));
    if (port == PORT_A) u_drive_a.burst(bytes);
    else                u_drive_b.burst(bytes);
    port_idle(port, gap_cycles);
  endtask

  task automatic errors_port_a();
    dsi_packet packet;
    dsi_packet other;

    send_line(PORT_A, 1, 0);

    // single-bit header error, corrected
    packet = pixel(PORT_A, 1, 1);
    packet.flips.push_back(13);
    send(PORT_A, '{short_packet(DT_HSS), packet});

    // payload CRC error
    packet = pixel(PORT_A, 1, 2);
    packet.crc_error = 1'b1;
    send(PORT_A, '{short_packet(DT_HSS), packet});

    // ignored ECC bit, unused data type, other virtual channel
    packet = short_packet(DT_HSS);
    packet.flips.push_back(30);
    other = pixel(PORT_A, 1, 99, 48);
    other.channel = 2'd1;
    send(PORT_A, '{packet, pixel(PORT_A, 1, 3), short_packet(DT_DCS_SHORT, 8'h11, 8'h00), other});

    // uncorrectable pixel header after its HSS loses the line
    packet = pixel(PORT_A, 1, 4);
    packet.flips.push_back(3);
    packet.flips.push_back(17);
    send(PORT_A, '{short_packet(DT_HSS), packet, short_packet(DT_EOTP, 8'h0F, 8'h0F)});

    // uncorrectable configuration write in blanking moves no line
    packet = config_write(CFG_SLICE_COUNT, 8'h02);
    packet.flips.push_back(1);
    packet.flips.push_back(28);
    send_one(PORT_A, packet);

    send_line(PORT_A, 1, 5);

    // other handled types at odd byte offsets
    send(PORT_A, '{short_packet(DT_HSE), long_packet(DT_NULL, '{8'h5A, 8'hA5, 8'h0F, 8'hF0, 8'h11, 8'h22, 8'h33}),
                   short_packet(DT_VSE)});

    // Writes to unused addresses back to back, every other header at byte 2
    // of a word. These too must be taken two a word clock.
    begin
      dsi_packet packets[$];
      packets.push_back(long_packet(DT_NULL, '{8'h00, 8'h00, 8'h00, 8'h00}));
      for (int i = 0; i < 26; i++) packets.push_back(config_write(8'(8'h04 + i % 12), 8'(i / 12)));
      send(PORT_A, packets);
    end

    // uncorrectable HSS alone, then a pixel packet without HSS
    packet = short_packet(DT_HSS);
    packet.flips.push_back(5);
    packet.flips.push_back(9);
    send_one(PORT_A, packet);
    send_one(PORT_A, pixel(PORT_A, 1, 6));

    // lanes more than three cycles apart
    begin
      octet_queue_t bytes;
      bytes = long_packet(DT_BLANKING, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}).bytes();
      model.ports[PORT_A].counters[CNT_HEADER]++;
      u_drive_a.lane_skew = '{0, 1, 0, 5};
      u_drive_a.burst(bytes, -2);
      port_idle(PORT_A, gap_cycles);
    end

    send_line(PORT_A, 1, 7);

    // a line above the picture height is discarded in the core
    send_line(PORT_A, 1, 8);
    discard_some = 1'b1;
  endtask

  // One burst of writes that leave the power policy unchanged, sent while the
  // port's FIFO is blocked, so it ends with fewer than three free entries
  // and the next pixel header finds no room. The model is told afterwards.
  localparam int POLICY_WRITES = 16;

  task automatic fill_with_writes(int port, int count);
    octet_queue_t bytes;
    for (int i = 0; i < count; i++) begin
      octet_queue_t part;
      part = config_write(CFG_POWER, 8'(model.power_policy)).bytes();
      foreach (part[j]) bytes.push_back(part[j]);
    end
    if (port == PORT_A) u_drive_a.burst(bytes);
    else                u_drive_b.burst(bytes);
    port_idle(port, gap_cycles);
  endtask

  // How many of the writes found room depends on how far the router had
  // read the blocked FIFO, which the pins do not fix, so the split is taken
  // from register 0x06 or 0x0C within the given bounds.
  task automatic count_fill_writes(int port, int count, int least_dropped, int most_dropped);
    bit [31:0] value;
    int        dropped;
    read_register((port == PORT_A ? REG_PORT_A : REG_PORT_B) + CNT_NO_ROOM, value);
    dropped = int'(value) - model.ports[port].counters[CNT_NO_ROOM];
    if (dropped < least_dropped || dropped > most_dropped) begin
      bench_error($sformatf("%0d of %0d writes into a blocked FIFO dropped, expected %0d to %0d",
                            dropped, count, least_dropped, most_dropped));
      dropped = least_dropped;
    end
    model.ports[port].counters[CNT_NO_ROOM]  += dropped;
    model.ports[port].counters[CNT_ACCEPTED] += count - dropped;
  endtask

  // Port B loses the HSS and pixel packet of line 5 to one uncorrectable
  // header, so it numbers its following lines one lower and its last line
  // is released lost.
  task automatic errors_port_b();
    dsi_packet packet;
    dsi_packet hss;
    send_lines(PORT_B, 1, 0, 2);
    packet = pixel(PORT_B, 1, 3);
    packet.crc_error = 1'b1;
    send(PORT_B, '{short_packet(DT_HSS), packet});
    send(PORT_B, '{short_packet(DT_HSS), pixel(PORT_B, 1, 4, line_bytes(PORT_B) - 24)});
    hss = short_packet(DT_HSS);
    hss.flips.push_back(0);
    hss.flips.push_back(22);
    send(PORT_B, '{hss, pixel(PORT_B, 1, 5)});
    packet = pixel(PORT_B, 1, 6);
    packet.flips.push_back(26);
    send(PORT_B, '{short_packet(DT_HSS), packet});
    send_cut(PORT_B, '{short_packet(DT_HSS), pixel(PORT_B, 1, 7)}, 10);
  endtask

  task automatic run_errors();
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    int        index;
    chunk_div = 10;
    height    = 8;
    set_ready(70);
    start_up();

    // frame 1: header, CRC and format errors on both ports
    fork
      errors_port_a();
      begin
        wait_lines(PORT_B, 2);
        errors_port_b();
      end
    join
    wait_lines_seen(0, height - 1, 3000, "errors frame 1");

    // chunk size 480 for frame 2
    send_one(PORT_A, pps_packet(height, 480, 1));
    note_config();
    #(2500.0);

    // frame 2: decoder 0 held not ready until FIFO A has dropped lines 6 and 7
    fork
      begin
        while (observed[0].size() < height) @(negedge core_clk);
        while (!observed[0][height - 1].closed) @(negedge core_clk);
        ready_percent[0] = 0;
      end
      begin
        send_vss(PORT_A);
        send_lines(PORT_A, 2, 0, 5);
        fill_with_writes(PORT_A, POLICY_WRITES);
        begin
          dsi_packet packet;
          for (int line = 6; line < 8; line++) begin
            packet = pixel(PORT_A, 2, line);
            packet.no_room = 1'b1;
            send(PORT_A, '{short_packet(DT_HSS), packet});
          end
        end
        wait_lines(PORT_A, 2);
        ready_percent[0] = 70;
      end
      begin
        wait_lines(PORT_B, 2);
        send_vss(PORT_B);
        send_lines(PORT_B, 2, 0, height - 1);
      end
    join
    wait_lines_seen(0, 2 * height, 6000, "errors frame 2");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b0);
    count_fill_writes(PORT_A, POLICY_WRITES, 0, 8);

    // frame 3: port A's line 0 is cut two bytes after its header
    fork
      begin
        send_vss(PORT_A);
        send_cut(PORT_A, '{short_packet(DT_HSS), pixel(PORT_A, 3, 0)}, line_bytes(PORT_A));
        send_lines(PORT_A, 3, 1, height - 1);
      end
      begin
        wait_lines(PORT_B, 2);
        send_vss(PORT_B);
        send_lines(PORT_B, 3, 0, height - 1);
      end
    join
    wait_lines_seen(0, height, 3000, "errors frame 3");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b0);

    // Frame 4: decoder 1 holds line 0 while port A loses its next four
    // lines to CRC errors. The loss records must wait for the slot that
    // decoder 1 is reading, which a credit returned at release would not.
    // Only lost markers wait here, and register 0x10 counts waiting chunks
    // alone, so it must not change.
    read_register(REG_WRITE_STALLS, stalls_before);
    ready_percent[1] = 0;
    fork
      begin
        send_vss(PORT_A);
        send_line(PORT_A, 4, 0);
        for (int line = 1; line < 5; line++) send_bad_line(PORT_A, 4, line);
        send_line(PORT_A, 4, 5);
        ready_percent[1] = 70;
        send_lines(PORT_A, 4, 6, height - 1);
      end
      begin
        wait_lines(PORT_B, 2);
        send_vss(PORT_B);
        send_lines(PORT_B, 4, 0, height - 1);
      end
    join
    wait_lines_seen(0, height, 3000, "errors frame 4");
    repeat (300) @(negedge core_clk);
    read_register(REG_WRITE_STALLS, stalls_after);
    $display("%t bank write stalls %0d before frame 4, %0d after", $realtime, stalls_before, stalls_after);
    if (stalls_after != stalls_before)
      bench_error($sformatf("register 0x10 rose from %0d to %0d in frame 4, where only lost markers wait",
                            stalls_before, stalls_after));
    compare_decoders(1'b0);
    check_registers();

    errors_full_bursts();
    errors_buffer_backlog(index);
    errors_buffer_overflow(index);
  endtask

  // ---- porches ----------------------------------------------------------------

  task automatic run_porch();
    chunk_div = 1;
    height    = 6;
    set_ready(80);

    // Decoder 0 trails the ports with four-word lines, so its bank holds
    // every slot read ahead while the freed slot is filled again.
    ready_percent[0] = 10;
    start_up();

    // port A two lines ahead, one-line front porch, two-line back porch
    fork
      begin
        send_lines(PORT_A, 1, 0, height - 1);
        send_blank_line(PORT_A);
        send_frame(PORT_A, 2, 2, 1);
        wait_lines(PORT_A, 4);
        send_frame(PORT_A, 3, 2, 1);
        send_frame(PORT_A, 4, 2, 0);
      end
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, height - 1);
        send_blank_line(PORT_B);
        send_frame(PORT_B, 2, 2, 1);
        send_frame(PORT_B, 3, 2, 1);
        send_frame(PORT_B, 4, 2, 0);
      end
    join
    wait_lines_seen(0, 4 * height, 3000, "porch");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();

    porch_header_errors();
  endtask

  // ---- configuration collisions ---------------------------------------------

  task automatic run_collide();
    chunk_div = 10;
    height    = 8;
    set_ready(90);
    start_up();
    fork
      send_lines(PORT_A, 1, 0, height - 1);
      send_lines(PORT_B, 1, 0, height - 1);
    join

    // Both FIFOs must have finished their last commit handshake, so that a
    // write reaches the core in the order of the pins.
    #(1000.0);

    // same register from both ports, port B later, then port A later
    send_together('{config_write(CFG_POWER, 8'h00)}, '{config_write(CFG_POWER, 8'h01)}, 3);
    note_config();
    check_config("power policy, port B three cycles after port A");
    send_together('{config_write(CFG_POWER, 8'h02)}, '{config_write(CFG_POWER, 8'h00)}, -3);
    note_config();
    check_config("power policy, port A three cycles after port B");

    // same register from both ports in the same cycle
    send_together('{config_write(CFG_POWER, 8'h01)}, '{config_write(CFG_POWER, 8'h02)});
    note_config();
    check_config("power policy, port A 1 and port B 2");
    send_together('{config_write(CFG_POWER, 8'h02)}, '{config_write(CFG_POWER, 8'h00)});
    note_config();
    check_config("power policy, port A 2 and port B 0");

    // different registers
    send_together('{config_write(CFG_CHUNK_SIZE, 8'd15)}, '{config_write(CFG_POWER, 8'h03)});
    note_config();
    check_config("chunk size and power policy");

    // PPS from both ports, port B's stands
    send_together('{pps_packet(8, 240, 2)}, '{pps_packet(6, 360, 3)});
    note_config();
    check_config("PPS from both ports");
    height = 6;
    #(1500.0);

    fork
      send_frame(PORT_A, 2);
      send_frame(PORT_B, 2);
    join

    // PPS in vertical blanking, due at line 0 of frame 3
    send_one(PORT_A, pps_packet(6, 360, 4));
    #(1500.0);

    // Port A's line 0 of frame 3 completes the line and carries a PPS in
    // its burst, so that PPS is being written when line 0 is released. The
    // switch must wait for frame 4 and then take the newer PPS.
    model.pps_held();
    fork
      send_frame(PORT_B, 3);
      begin
        wait_lines(PORT_A, 1);
        send_vss(PORT_A);
        send(PORT_A, '{short_packet(DT_HSS), pixel(PORT_A, 3, 0), pps_packet(6, 360, 5)});
        send_lines(PORT_A, 3, 1, height - 1);
      end
    join
    fork
      send_frame(PORT_A, 4);
      begin
        wait_lines(PORT_B, 1);
        send_frame(PORT_B, 4);
      end
    join
    wait_lines_seen(0, 8 + 3 * 6, 3000, "collide");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();

    collide_pps_chunks();
  endtask

  // ---- PPS records, blanking header errors and full-rate bursts -------------

  typedef dsi_packet packet_queue_t[$];

  // The address is held for four cycles, so the word read is that of the
  // address even if it changed at the falling edge of the call.
  task automatic read_pps_word(input int address, output bit [31:0] value);
    pps_manual      = 1'b1;
    pps_manual_addr = 5'(address);
    repeat (4) @(negedge core_clk);
    value      = pps_data;
    pps_manual = 1'b0;
  endtask

  task automatic check_pps_words(octet_queue_t bytes, string what);
    int wrong;
    wrong = 0;
    for (int address = 0; address < 32; address++) begin
      bit [31:0] value;
      bit [31:0] want;
      want = {bytes[4*address+3], bytes[4*address+2], bytes[4*address+1], bytes[4*address]};
      read_pps_word(address, value);
      if (value !== want) begin
        if (wrong < 4)
          bench_error($sformatf("pps_data word %0d reads %h, expected %h (%s)", address, value, want, what));
        wrong++;
      end
    end
    if (wrong > 0)
      bench_error($sformatf("%s: %0d of 32 PPS words differ from the bytes sent", what, wrong));
  endtask

  function automatic packet_queue_t line_packets(int port, int frame, int first, int count);
    packet_queue_t packets;
    for (int line = first; line < first + count; line++) begin
      packets.push_back(short_packet(DT_HSS));
      packets.push_back(pixel(port, frame, line));
    end
    return packets;
  endfunction

  task automatic send_both(packet_queue_t packets_a, packet_queue_t packets_b);
    fork
      send(PORT_A, packets_a);
      send(PORT_B, packets_b);
    join
  endtask

  task automatic send_bad_blank_line(int port);
    dsi_packet packet;
    packet = short_packet(DT_HSS);
    packet.flips.push_back(5);
    packet.flips.push_back(9);
    send_one(port, packet, line_cycles(port) - 2);
  endtask

  // Registers 0x06 and 0x0C must not rise over the case.
  task automatic read_no_room(output bit [31:0] counts[2]);
    read_register(REG_PORT_A + CNT_NO_ROOM, counts[PORT_A]);
    read_register(REG_PORT_B + CNT_NO_ROOM, counts[PORT_B]);
  endtask

  task automatic check_no_room(bit [31:0] start_counts[2], string what);
    bit [31:0] end_counts[2];
    read_no_room(end_counts);
    foreach (end_counts[port])
      if (end_counts[port] != start_counts[port])
        bench_error($sformatf("%s: packets dropped as no room at port %s, register %h went from %0d to %0d",
                              what, port == PORT_A ? "A" : "B", (port == PORT_A ? REG_PORT_A : REG_PORT_B) + CNT_NO_ROOM,
                              start_counts[port], end_counts[port]));
  endtask

  // Waits for a falling edge of ppia_clk that lies between low and high
  // nanoseconds after a rising edge of core_clk. The two clocks slip by
  // 3.167 ns a word clock, so a band of 1 ns is met within a few words.
  task automatic wait_word_phase(real low, real high, output real phase);
    realtime core_rise;
    @(posedge core_clk);
    core_rise = $realtime;
    for (int step = 0; step < 64; step++) begin
      @(negedge ppia_clk);
      phase = $realtime - core_rise;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase >= low && phase < high) return;
    end
    bench_error($sformatf("no word clock edge %0.2f to %0.2f ns after core_clk", low, high));
  endtask

  // PPS cut into chunks below 128 bytes
  task automatic collide_pps_chunks();
    int chunk_sizes[3] = '{24, 120, 144};

    send_one(PORT_A, config_write(CFG_CHUNK_SIZE, 8'd1));
    note_config();
    #(2500.0);
    fork
      send_frame(PORT_A, 5);
      send_frame(PORT_B, 5);
    join
    wait_lines_seen(0, height, 3000, "collide, chunk size 24");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);

    // Each PPS is received at the chunk size in force and sets the next one.
    foreach (chunk_sizes[i]) begin
      dsi_packet pps;
      pps = pps_packet(height, i < 2 ? chunk_sizes[i + 1] : 240, 10 + i);
      send_one(PORT_A, pps);
      note_config();
      #(2500.0);
      fork
        send_frame(PORT_A, 6 + i);
        send_frame(PORT_B, 6 + i);
      join
      wait_lines_seen(0, height, 3000, $sformatf("collide, PPS at chunk size %0d", chunk_sizes[i]));
      repeat (200) @(negedge core_clk);
      compare_decoders(1'b0);
      check_pps_words(pps.payload, $sformatf("chunk size %0d, PPS received in vertical blanking", chunk_sizes[i]));
    end
    check_registers();
  endtask

  // Uncorrectable HSS headers before line 0
  task automatic porch_header_errors();
    dsi_packet hss;
    set_ready(80);

    // blank line between the VSS and line 0 on both ports
    fork
      begin
        send_vss(PORT_A);
        send_blank_line(PORT_A);
        send_bad_blank_line(PORT_A);
        send_lines(PORT_A, 5, 0, height - 1);
      end
      begin
        wait_lines(PORT_B, 1);
        send_vss(PORT_B);
        send_blank_line(PORT_B);
        send_bad_blank_line(PORT_B);
        send_lines(PORT_B, 5, 0, height - 1);
      end
    join
    wait_lines_seen(0, height, 3000, "porch, header error in blanking");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);

    // HSS of line 0's own burst on port A, which hides that line
    hss = short_packet(DT_HSS);
    hss.flips.push_back(0);
    hss.flips.push_back(22);
    fork
      begin
        send_vss(PORT_A);
        send_blank_line(PORT_A);
        send(PORT_A, '{hss, pixel(PORT_A, 6, 0)});
        send_lines(PORT_A, 6, 1, height - 1);
        send_frame(PORT_A, 7, 1, 0);
      end
      begin
        wait_lines(PORT_B, 1);
        send_frame(PORT_B, 6, 1, 0);
        send_frame(PORT_B, 7, 1, 0);
      end
    join
    wait_lines_seen(0, 2 * height, 3000, "porch, header error on line 0");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();
  endtask

  // Pixel packets and a PPS back to back in one burst at the default sizes.
  // Bursts go out with the lanes aligned, so that the phase measured just
  // before them holds for their first word.
  task automatic errors_full_bursts();
    localparam int PHASES = 6;
    dsi_packet     pps;
    dsi_packet     pps_before;
    string         pps_what;
    packet_queue_t packets;
    bit [31:0]     no_room[2];

    // seven pixel packets in one burst
    set_ready(100);
    send_one(PORT_A, pps_packet(8, 960, 20));
    note_config();
    height = 8;
    #(2500.0);
    read_no_room(no_room);
    fork
      send_vss(PORT_A);
      send_vss(PORT_B);
    join
    fork
      send(PORT_A, line_packets(PORT_A, 10, 0, 7), -1, 0);
      send(PORT_B, line_packets(PORT_B, 10, 0, 7), -1, 0);
    join
    send_both(line_packets(PORT_A, 10, 7, 1), line_packets(PORT_B, 10, 7, 1));
    wait_lines_seen(0, height, 3000, "seven pixel packets in one burst");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b0);
    check_no_room(no_room, "seven pixel packets in one burst");

    // two lines in one burst at several phases of the word clocks
    send_one(PORT_A, pps_packet(2, 960, 21));
    note_config();
    height = 2;
    #(2500.0);
    for (int step = 0; step < PHASES; step++) begin
      real   phase;
      string what;
      read_no_room(no_room);
      fork
        send_vss(PORT_A);
        send_vss(PORT_B);
      join
      wait_word_phase(step * core_period / PHASES, (step + 1) * core_period / PHASES, phase);
      what = $sformatf("ppia_clk falling %0.2f ns after core_clk, two lines in one burst", phase);
      $display("%t %s", $realtime, what);
      fork
        send(PORT_A, line_packets(PORT_A, 11 + step, 0, 2), -1, 0);
        send(PORT_B, line_packets(PORT_B, 11 + step, 0, 2), -1, 0);
      join
      wait_lines_seen(0, height, 3000, what);
      repeat (300) @(negedge core_clk);
      compare_decoders(1'b0);
      check_no_room(no_room, what);
    end

    // A PPS right behind a pixel packet becomes active at line 0 of the
    // next frame, where its words are read.
    pps_before = null;
    for (int step = 0; step <= PHASES / 2; step++) begin
      real   phase;
      string what;
      read_no_room(no_room);
      fork
        send_vss(PORT_A);
        send_vss(PORT_B);
      join
      send_both(line_packets(PORT_A, 20 + step, 0, 1), line_packets(PORT_B, 20 + step, 0, 1));
      if (step < PHASES / 2) begin
        wait_word_phase(step * 2.0 * core_period / PHASES, (step + 1) * 2.0 * core_period / PHASES, phase);
        what = $sformatf("ppia_clk falling %0.2f ns after core_clk, PPS behind a pixel packet", phase);
        $display("%t %s", $realtime, what);
        pps     = pps_packet(2, 960, 30 + step);
        packets = line_packets(PORT_A, 20 + step, 1, 1);
        packets.push_back(pps);
        fork
          send(PORT_A, packets, -1, 0);
          send(PORT_B, line_packets(PORT_B, 20 + step, 1, 1), -1, 0);
        join
      end else begin
        what = "line after the last PPS";
        send_both(line_packets(PORT_A, 20 + step, 1, 1), line_packets(PORT_B, 20 + step, 1, 1));
      end
      wait_lines_seen(0, height, 3000, what);
      repeat (300) @(negedge core_clk);
      compare_decoders(1'b0);
      check_no_room(no_room, what);
      if (pps_before != null) check_pps_words(pps_before.payload, pps_what);
      pps_before = pps;
      pps_what   = what;
    end
    check_registers();
  endtask

  // ---- input buffer backlog ---------------------------------------------------

  localparam int LIMIT_LINES  = 0;
  localparam int LIMIT_PACKED = 1;
  localparam int LIMIT_WRITES = 2;
  localparam int BURST_PHASES = 5;

  typedef int kind_queue_t[$];

  string limit_names[3] = '{"seven lines", "four pixel packets without HSS", "30 writes"};
  string skew_names[3]  = '{"aligned", "drawn", "fixed"};

  // Lanes of every burst in a frame: aligned, drawn for each burst, or the
  // spread held in each driver's lane_skew.
  int    burst_skew     = 0;

  // port counters at the start of a frame, read and in the model
  bit [31:0] counters_read[2][7];
  bit [31:0] counters_model[2][7];

  // The ignored count of a port lies apart from its other counters.
  function automatic int counter_register(int port, int counter);
    if (counter == CNT_IGNORED) return port == PORT_A ? REG_IGNORED_A : REG_IGNORED_B;
    return (port == PORT_A ? REG_PORT_A : REG_PORT_B) + counter;
  endfunction

  function automatic int burst_lanes();
    return burst_skew == 0 ? 0 : burst_skew == 1 ? -1 : -2;
  endfunction

  // The edge that closes a burst already drives the lanes idle, so a gap of
  // three gives the least gap of four idle word clocks at the pins.
  task automatic send_limited(int port, packet_queue_t packets);
    send(port, packets, 3, burst_lanes());
  endtask

  function automatic packet_queue_t unused_writes(int count);
    packet_queue_t packets;
    for (int i = 0; i < count; i++) packets.push_back(config_write(8'(8'h04 + i % 12), 8'(i)));
    return packets;
  endfunction

  function automatic int limit_lines(int kind);
    return kind == LIMIT_LINES ? 7 : kind == LIMIT_PACKED ? 4 : 0;
  endfunction

  // The packed burst keeps its HSS in front, where it is taken with the
  // first header, so it carries four more bytes at no extra cost.
  function automatic packet_queue_t limit_burst(int port, int kind, int frame, int first);
    packet_queue_t packets;
    if (kind == LIMIT_LINES) begin
      packets = line_packets(port, frame, first, 7);
    end else if (kind == LIMIT_PACKED) begin
      packets.push_back(short_packet(DT_HSS));
      for (int line = first; line < first + 4; line++) packets.push_back(pixel(port, frame, line));
    end else begin
      packets = unused_writes(30);
    end
    return packets;
  endfunction

  function automatic string limit_text(kind_queue_t kinds);
    string text;
    text = limit_names[kinds[0]];
    for (int i = 1; i < kinds.size(); i++) text = {text, ", ", limit_names[kinds[i]]};
    return text;
  endfunction

  function automatic string writes_text(int writes, bit split);
    string text;
    text = $sformatf("%0d writes before line 3", writes);
    if (split) text = {text, ", its HSS uncorrectable and alone"};
    return text;
  endfunction

  // The PPS takes effect at line 0 of the next frame.
  task automatic set_burst_height(int lines, int tag);
    if (lines == height) return;
    send_one(PORT_A, pps_packet(lines, 960, tag));
    note_config();
    height = lines;
    #(2500.0);
  endtask

  // The phase of the VSS fixes that of every later burst in the frame when
  // the lanes are aligned, because all gaps are counted in word clocks.
  task automatic start_burst_frame(int index, string what, int lanes = -1);
    real phase;
    int  step;
    foreach (counters_read[port, counter]) begin
      read_register(counter_register(port, counter), counters_read[port][counter]);
      counters_model[port][counter] = model.port_register(port, counter);
    end
    burst_skew = lanes >= 0 ? lanes : (index + seed) % 3;
    step       = (index + seed) % BURST_PHASES;
    wait_word_phase(step * core_period / BURST_PHASES, (step + 1) * core_period / BURST_PHASES, phase);
    $display("%t backlog frame %0d, %s, lanes %s, ppia_clk falling %0.2f ns after core_clk", $realtime,
             index + 1, what, skew_names[burst_skew], phase);
  endtask

  // Each frame is judged on its own rise of the port counters, so a
  // packet lost in one frame is reported there alone.
  task automatic check_port_registers(string what);
    foreach (counters_read[port, counter]) begin
      bit [31:0] value;
      int        address;
      int        rise;
      int        want;
      address = counter_register(port, counter);
      read_register(address, value);
      rise = int'(value) - int'(counters_read[port][counter]);
      want = int'(model.port_register(port, counter)) - int'(counters_model[port][counter]);
      if (rise != want)
        bench_error($sformatf("%s: register %h rose by %0d, expected %0d", what, address, rise, want));
    end
  endtask

  task automatic finish_burst_frame(string what);
    wait_lines_seen(0, height, 4000, what);
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b0);
    check_port_registers(what);
  endtask

  // Writes between lines 2 and 3. With split set, line 3 comes as an
  // uncorrectable HSS alone and then its pixel packet alone.
  task automatic writes_before_line(int port, int frame, int writes, bit split);
    dsi_packet hss;
    hss = short_packet(DT_HSS);
    hss.flips.push_back(5);
    hss.flips.push_back(9);
    send_limited(port, '{short_packet(DT_VSS)});
    for (int line = 0; line < 3; line++) send_limited(port, line_packets(port, frame, line, 1));
    send_limited(port, unused_writes(writes));
    if (split) begin
      send_limited(port, '{hss});
      send_limited(port, '{pixel(port, frame, 3)});
    end else begin
      send_limited(port, line_packets(port, frame, 3, 1));
    end
    for (int line = 4; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  // Limit bursts back to back, then single lines up to the height
  task automatic limit_bursts(int port, int frame, kind_queue_t kinds);
    int line;
    line = 0;
    send_limited(port, '{short_packet(DT_VSS)});
    foreach (kinds[i]) begin
      send_limited(port, limit_burst(port, kinds[i], frame, line));
      line += limit_lines(kinds[i]);
    end
    for (; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  function automatic int frame_lines(kind_queue_t kinds);
    int lines;
    lines = 1;
    foreach (kinds[i]) lines += limit_lines(kinds[i]);
    return lines + lines % 2;
  endfunction

  task automatic limit_frame(int index, kind_queue_t kinds_a, kind_queue_t kinds_b);
    string what;
    int    lines;
    lines = frame_lines(kinds_a) > frame_lines(kinds_b) ? frame_lines(kinds_a) : frame_lines(kinds_b);
    set_burst_height(lines, 40 + index);
    what = $sformatf("port A %s, port B %s", limit_text(kinds_a), limit_text(kinds_b));
    start_burst_frame(index, what);
    fork
      limit_bursts(PORT_A, 40 + index, kinds_a);
      limit_bursts(PORT_B, 40 + index, kinds_b);
    join
    finish_burst_frame(what);
  endtask

  // A null packet of 4 bytes ahead of the writes puts every other header at
  // byte 2 of a word. Each header there must be found clean without the ECC
  // decoder and paired with the next, because one extra word clock for each
  // would overrun the buffer.
  function automatic packet_queue_t offset_writes(int count);
    packet_queue_t packets;
    packets.push_back(long_packet(DT_NULL, '{8'h00, 8'h00, 8'h00, 8'h00}));
    for (int i = 0; i < count; i++) packets.push_back(config_write(8'(8'h04 + i % 12), 8'(i / 12)));
    return packets;
  endfunction

  task automatic offset_writes_bursts(int port, int frame);
    send_limited(port, '{short_packet(DT_VSS)});
    send_limited(port, offset_writes(29));
    send_limited(port, limit_burst(port, LIMIT_LINES, frame, 0));
    for (int line = limit_lines(LIMIT_LINES); line < height; line++)
      send_limited(port, line_packets(port, frame, line, 1));
  endtask

  task automatic offset_writes_frame(int index);
    string what;
    set_burst_height(8, 40 + index);
    what = "null packet and 29 writes, seven lines";
    start_burst_frame(index, $sformatf("port A and port B %s", what));
    fork
      offset_writes_bursts(PORT_A, 40 + index);
      offset_writes_bursts(PORT_B, 40 + index);
    join
    finish_burst_frame(what);
  endtask

  // ---- bursts chained at the least gap -----------------------------------------

  localparam int COUNTER_LAG_LIMIT = 32;

  typedef int count_queue_t[$];

  // rising edge of each word clock that took the latest word
  realtime   word_taken[2] = '{0.0, 0.0};
  realtime   watch_word    = 0.0;
  bit        watch_ended   = 1'b0;
  int        watch_want    = -1;

  always @(posedge ppia_clk) word_taken[PORT_A] = $realtime;
  always @(posedge ppib_clk) word_taken[PORT_B] = $realtime;

  // The count that register 0x02 or 0x08 must reach is set before the
  // burst goes out, and the edge that took its last word once it is out.
  task automatic send_watched(int port, packet_queue_t packets);
    octet_queue_t bytes;
    foreach (packets[i]) begin
      octet_queue_t part;
      part = packets[i].bytes();
      foreach (part[j]) bytes.push_back(part[j]);
    end
    void'(model.port_burst(port, packets));
    watch_ended = 1'b0;
    watch_want  = int'(counters_read[port][CNT_ACCEPTED]) + int'(model.port_register(port, CNT_ACCEPTED)) -
                  int'(counters_model[port][CNT_ACCEPTED]);
    if (port == PORT_A) u_drive_a.burst(bytes, burst_lanes());
    else                u_drive_b.burst(bytes, burst_lanes());
    watch_word  = word_taken[port];
    watch_ended = 1'b1;
    port_idle(port, 3);
  endtask

  // The accepted count is read in every core cycle of the watched burst
  // until it holds every packet. The lag counts core rising edges from the
  // word clock edge that took the burst's last word to the edge that took
  // the read address.
  task automatic watch_accepted(int port, string what);
    bit [31:0] value;
    realtime   taken;
    int        address;
    int        lag;
    address = (port == PORT_A ? REG_PORT_A : REG_PORT_B) + CNT_ACCEPTED;
    wait (watch_want >= 0);
    reg_manual      = 1'b1;
    reg_manual_addr = 5'(address);
    @(negedge core_clk);
    lag = 0;
    do begin
      @(posedge core_clk);
      taken = $realtime;
      #(core_period / 4.0);
      value = reg_rdata;
      if (watch_ended) lag = int'($ceil((taken - watch_word) / core_period - 0.001));
    end while (int'(value) < watch_want && lag < 1000);
    reg_manual = 1'b0;
    wait (watch_ended);
    if (int'(value) < watch_want) begin
      bench_error($sformatf("%s: register %h reads %0d, expected %0d, %0d core cycles after the last word of writes",
                            what, address, value, watch_want, lag));
    end else begin
      $display("%t %s: register %h holds every write %0d core cycles after the last word of writes",
               $realtime, what, address, lag);
      if (lag > COUNTER_LAG_LIMIT)
        bench_error($sformatf("%s: register %h held every write %0d core cycles after the last word of writes, limit %0d",
                              what, address, lag, COUNTER_LAG_LIMIT));
    end
    watch_want = -1;
  endtask

  // Eight idle word clocks follow the VSS, and the port sends its bursts of
  // writes between lines 0 and 1.
  task automatic writes_behind_line_0(int port, int frame, int bursts, int writes);
    send(port, '{short_packet(DT_VSS)}, 7, burst_lanes());
    send_limited(port, line_packets(port, frame, 0, 1));
    for (int burst = 1; burst < bursts; burst++) send_limited(port, unused_writes(writes));
    if (bursts > 0) send_watched(port, unused_writes(writes));
    for (int line = 1; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  // A spread of the lanes lengthens the gap behind the deskew, so the frames
  // of writes between lines have their lanes aligned.
  task automatic writes_behind_line_0_frame(int index, int bursts, int writes);
    string what;
    string noun;
    noun = "bursts";
    if (bursts == 1) noun = "burst";
    set_burst_height(8, 40 + index);
    what = $sformatf("port A %0d %s of %0d writes behind line 0, port B none", bursts, noun, writes);
    start_burst_frame(index, what, 0);
    watch_want = -1;
    fork
      writes_behind_line_0(PORT_A, 40 + index, bursts, writes);
      writes_behind_line_0(PORT_B, 40 + index, 0, 0);
      watch_accepted(PORT_A, what);
    join
    finish_burst_frame(what);
  endtask

  task automatic seven_line_bursts(int port, int frame);
    send_limited(port, '{short_packet(DT_VSS)});
    for (int line = 0; line < height; line += 7)
      send_limited(port, line_packets(port, frame, line, height - line < 7 ? height - line : 7));
  endtask

  // Bursts of writes and of lines in turn, then single lines up to the
  // height
  task automatic writes_between_lines(int port, int frame, count_queue_t writes, count_queue_t lines);
    int line;
    line = 0;
    send_limited(port, '{short_packet(DT_VSS)});
    foreach (writes[i]) begin
      send_limited(port, unused_writes(writes[i]));
      send_limited(port, line_packets(port, frame, line, lines[i]));
      line += lines[i];
    end
    for (; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  task automatic writes_between_lines_frame(int index, count_queue_t writes, count_queue_t lines);
    count_queue_t none;
    string        what;
    int           total;
    what  = "port A";
    total = 1;
    foreach (writes[i]) begin
      string noun;
      noun = "lines";
      if (lines[i] == 1) noun = "line";
      what   = {what, $sformatf(" %0d writes, %0d %s,", writes[i], lines[i], noun)};
      total += lines[i];
    end
    what = {what, " then single lines, port B single lines"};
    set_burst_height(total + total % 2, 40 + index);
    start_burst_frame(index, what, 0);
    fork
      writes_between_lines(PORT_A, 40 + index, writes, lines);
      writes_between_lines(PORT_B, 40 + index, none, none);
    join
    finish_burst_frame(what);
  endtask

  // ---- long packets behind writes ---------------------------------------------

  localparam int BEHIND_LINES = 56;

  // A write is taken alone when a long packet follows it. The null packet
  // ahead of the write holds 0 to 7 bytes, which puts the long packet's
  // header at every byte of a word over the frame, and each long type meets
  // each byte. On virtual channel 1 the long packet is ignored whatever its
  // type, so it is skipped by its word count alone.
  function automatic packet_queue_t long_behind_write(int port, int frame, int line);
    packet_queue_t packets;
    octet_queue_t  lead;
    octet_queue_t  payload;
    dsi_packet     skipped;
    int            offset;
    int            low_type;
    offset   = port == PORT_A ? line % 8 : 7 - line % 8;
    low_type = 9 + (line / 8 + 3 * port) % 7;
    repeat ((offset + 6) % 8) lead.push_back(8'h00);
    for (int i = 0; i < 2 + (5 * line + 3 * port) % 11; i++)
      payload.push_back(payload_byte(seed, port, frame, 2048 + line, i));
    skipped         = long_packet({2'(line + port), 4'(low_type)}, payload);
    skipped.channel = 2'd1;
    packets.push_back(long_packet(DT_NULL, lead));
    packets.push_back(config_write(8'(8'h04 + line % 12), 8'(line)));
    packets.push_back(skipped);
    packets.push_back(short_packet(DT_HSS));
    packets.push_back(pixel(port, frame, line));
    return packets;
  endfunction

  task automatic long_behind_write_bursts(int port, int frame);
    send_limited(port, '{short_packet(DT_VSS)});
    for (int line = 0; line < height; line++) send_limited(port, long_behind_write(port, frame, line));
  endtask

  task automatic long_behind_write_frame(int index);
    string what;
    set_burst_height(BEHIND_LINES, 40 + index);
    what = "null packet, write and ignored long packet ahead of every line";
    start_burst_frame(index, $sformatf("port A and port B %s", what));
    fork
      long_behind_write_bursts(PORT_A, 40 + index);
      long_behind_write_bursts(PORT_B, 40 + index);
    join
    finish_burst_frame(what);
  endtask

  // ---- short packets sharing an entry ---------------------------------------------

  // A write to an unused address in the VSS burst shares the VSS's FIFO
  // entry. Were the VSS lost, the port's lines would be discarded.
  task automatic vss_with_write_bursts(int port, int frame, bit write_first);
    dsi_packet write;
    write = config_write(8'(8'h0C + port), 8'(frame));
    if (write_first) send_limited(port, '{write, short_packet(DT_VSS)});
    else             send_limited(port, '{short_packet(DT_VSS), write});
    for (int line = 0; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  task automatic vss_with_write_frame(int index, bit a_first);
    string what;
    string write_vss;
    string vss_write;
    write_vss = "a write and its VSS";
    vss_write = "its VSS and a write";
    set_burst_height(8, 40 + index);
    what = $sformatf("port A %s, port B %s in one burst", a_first ? write_vss : vss_write,
                     a_first ? vss_write : write_vss);
    start_burst_frame(index, what);
    fork
      vss_with_write_bursts(PORT_A, 40 + index, a_first);
      vss_with_write_bursts(PORT_B, 40 + index, !a_first);
    join
    finish_burst_frame(what);
  endtask

  // Two chunk size writes in one burst are applied in one core cycle, the
  // later one standing, so register 0x12 never shows the first.
  task automatic chunk_size_pair(int port);
    string what;
    what = $sformatf("port %s chunk size 480, then %0d in one burst", port == PORT_A ? "A" : "B",
                     model.chunk_div24 * 24);
    $display("%t %s", $realtime, what);
    send(port, '{config_write(CFG_CHUNK_SIZE, 8'd20), config_write(CFG_CHUNK_SIZE, 8'(model.chunk_div24))});
    note_config();
    check_config(what);
    #(1000.0);
  endtask

  // Bursts at the limits of the input buffer, four idle word clocks apart,
  // at the default sizes
  task automatic errors_buffer_backlog(output int index);
    int writes[3]       = '{28, 29, 30};
    int write_bursts[7] = '{3, 2, 3, 4, 2, 3, 1};
    int burst_writes[7] = '{30, 30, 24, 20, 27, 20, 30};
    set_ready(100);
    u_drive_a.lane_skew = '{3, 0, 2, 1};
    u_drive_b.lane_skew = '{1, 3, 0, 2};

    // writes right before line 3
    set_burst_height(8, 40);
    foreach (writes[i]) begin
      string what;
      bit    split;
      split = i % 2;
      what  = $sformatf("port A %s, port B %s", writes_text(writes[i], split), writes_text(writes[i], !split));
      start_burst_frame(i, what);
      fork
        writes_before_line(PORT_A, 40 + i, writes[i], split);
        writes_before_line(PORT_B, 40 + i, writes[i], !split);
      join
      finish_burst_frame(what);
    end
    index = $size(writes);

    // every limit burst behind every other, port B in the opposite order
    for (int earlier = 0; earlier < 3; earlier++) begin
      for (int later = 0; later < 3; later++) begin
        limit_frame(index, '{earlier, later}, '{later, earlier});
        index++;
      end
    end

    // two bursts of writes ahead of each limit burst
    for (int kind = 0; kind < 3; kind++) begin
      limit_frame(index, '{LIMIT_WRITES, LIMIT_WRITES, kind}, '{LIMIT_WRITES, LIMIT_WRITES, (kind + 1) % 3});
      index++;
    end

    // writes at byte 2 of a word, then seven lines
    repeat (2) begin
      offset_writes_frame(index);
      index++;
    end

    // bursts of writes between lines 0 and 1 on port A
    foreach (write_bursts[i]) begin
      writes_behind_line_0_frame(index, write_bursts[i], burst_writes[i]);
      index++;
    end

    // seven lines in every burst, lanes aligned
    begin
      string what;
      set_burst_height(140, 40 + index);
      what = "port A and port B twenty bursts of seven lines";
      start_burst_frame(index, what, 0);
      fork
        seven_line_bursts(PORT_A, 40 + index);
        seven_line_bursts(PORT_B, 40 + index);
      join
      finish_burst_frame(what);
      index++;
    end

    // writes and lines in turn on port A
    writes_between_lines_frame(index, '{27, 29, 18, 18}, '{7, 6, 1, 7});
    index++;

    // a long packet right behind a write
    long_behind_write_frame(index);
    index++;

    // VSS and write in one entry, each frame behind two chunk size writes
    set_burst_height(8, 40 + index);
    chunk_size_pair(PORT_B);
    vss_with_write_frame(index, 1'b1);
    index++;
    chunk_size_pair(PORT_A);
    vss_with_write_frame(index, 1'b0);
    index++;
    check_registers();
  endtask

  // ---- input buffer overflow ----------------------------------------------------

  // Every short packet carries one flipped header bit, so it is corrected
  // and taken alone in two word clocks, while the packets arrive two a
  // word. The backlog grows by three quarters of a word each word clock and
  // passes the 8 words of the input buffer by the 11th word, well inside
  // the 32 words of the burst. The packets fill whole words, so the
  // overflow cuts none of them and the CRC errors must not rise.
  localparam int OVERFLOW_PACKETS = 64;

  // The stored packets are counted as ignored and as corrected. The full
  // buffer holds at least seven words of them besides the HSS. About 11
  // words, 22 packets, enter before the overflow, and the upper bound
  // leaves five words for the stages around the buffer.
  localparam int OVERFLOW_LEAST   = 14;
  localparam int OVERFLOW_MOST    = 32;

  // At most 8 words of stored packets wait when the burst ends, and each
  // word takes four word clocks, so this gap leaves the buffer empty.
  localparam int OVERFLOW_GAP     = 64;

  // One burst of unused-type short packets, with an HSS ahead and a pixel
  // packet behind when a line is given. The model sees the HSS and then one
  // uncorrectable header for the discarded rest, and the stored packets are
  // counted from the registers once the frame has been sent.
  task automatic send_overflow(int port, int frame, int line);
    dsi_packet     broken;
    octet_queue_t  bytes;
    packet_queue_t packets;
    packet_queue_t framed;

    if (line >= 0) packets.push_back(short_packet(DT_HSS));
    for (int i = 0; i < OVERFLOW_PACKETS; i++) begin
      dsi_packet packet;
      packet = short_packet(DT_DCS_SHORT, 8'(i), 8'(i >> 4));
      packet.flips.push_back(i % 30);
      packets.push_back(packet);
    end
    if (line >= 0) packets.push_back(pixel(port, frame, line));
    foreach (packets[i]) begin
      octet_queue_t part;
      part = packets[i].bytes();
      foreach (part[j]) bytes.push_back(part[j]);
    end

    broken = short_packet(DT_DCS_SHORT);
    broken.flips.push_back(5);
    broken.flips.push_back(9);
    if (line >= 0) framed.push_back(short_packet(DT_HSS));
    framed.push_back(broken);
    void'(model.port_burst(port, framed));

    if (port == PORT_A) u_drive_a.burst(bytes, burst_lanes());
    else                u_drive_b.burst(bytes, burst_lanes());
    port_idle(port, OVERFLOW_GAP);
  endtask

  // With a line given, the overflow follows that line's HSS and loses the
  // line by the rule of an uncorrectable header. Without one it falls
  // between two lines and moves no line.
  task automatic overflow_in_frame(int port, int frame, int at_line, bit takes_line);
    send_limited(port, '{short_packet(DT_VSS)});
    for (int line = 0; line < at_line; line++) send_limited(port, line_packets(port, frame, line, 1));
    send_overflow(port, frame, takes_line ? at_line : -1);
    for (int line = at_line + takes_line; line < height; line++) send_limited(port, line_packets(port, frame, line, 1));
  endtask

  // The overflow comes ahead of the VSS or right behind it, and seven
  // lines in one burst follow.
  task automatic overflow_at_vss(int port, int frame, bit before_vss);
    if (before_vss) send_overflow(port, frame, -1);
    send_limited(port, '{short_packet(DT_VSS)});
    if (!before_vss) send_overflow(port, frame, -1);
    send_limited(port, limit_burst(port, LIMIT_LINES, frame, 0));
    for (int line = limit_lines(LIMIT_LINES); line < height; line++)
      send_limited(port, line_packets(port, frame, line, 1));
  endtask

  task automatic read_ignored(output bit [31:0] counts[2]);
    read_register(REG_IGNORED_A, counts[PORT_A]);
    read_register(REG_IGNORED_B, counts[PORT_B]);
  endtask

  // Each port overflows once in the frame and sends no other ignored or
  // corrected packet, so registers 0x14 and 0x03 (0x15 and 0x09) rise
  // alike. The model takes both rises before the port counters are judged.
  task automatic check_overflow_counts(bit [31:0] start_ignored[2], string what);
    bit [31:0] end_ignored[2];
    read_ignored(end_ignored);
    foreach (end_ignored[port]) begin
      bit [31:0] corrected_now;
      int        handled;
      int        corrected;
      string     name;
      name = port == PORT_A ? "A" : "B";
      read_register((port == PORT_A ? REG_PORT_A : REG_PORT_B) + CNT_CORRECTED, corrected_now);
      handled   = int'(end_ignored[port]) - int'(start_ignored[port]);
      corrected = int'(corrected_now) - int'(counters_read[port][CNT_CORRECTED]);
      $display("%t %s: port %s handled %0d of %0d short packets, %0d corrected", $realtime, what,
               name, handled, OVERFLOW_PACKETS, corrected);
      if (handled < OVERFLOW_LEAST || handled > OVERFLOW_MOST)
        bench_error($sformatf("%s: port %s counted %0d of %0d short packets as ignored, expected %0d to %0d",
                              what, name, handled, OVERFLOW_PACKETS, OVERFLOW_LEAST, OVERFLOW_MOST));
      if (corrected != handled)
        bench_error($sformatf("%s: port %s counted %0d headers as corrected and %0d packets as ignored",
                              what, name, corrected, handled));
      model.ports[port].counters[CNT_IGNORED]   += handled;
      model.ports[port].counters[CNT_CORRECTED] += corrected;
    end
  endtask

  // Bursts of short packets that overrun the input buffer, at the default
  // sizes with every decoder ready
  task automatic errors_buffer_overflow(int index);
    string     what;
    bit [31:0] ignored[2];
    set_ready(100);
    set_burst_height(8, 40 + index);

    what = "overflow after port A's HSS of line 3 and between port B's lines 4 and 5";
    start_burst_frame(index, what);
    read_ignored(ignored);
    fork
      overflow_in_frame(PORT_A, 40 + index, 3, 1'b1);
      overflow_in_frame(PORT_B, 40 + index, 5, 1'b0);
    join
    check_overflow_counts(ignored, what);
    finish_burst_frame(what);
    index++;

    what = "overflow ahead of port A's VSS and behind port B's, then seven lines";
    start_burst_frame(index, what);
    read_ignored(ignored);
    fork
      overflow_at_vss(PORT_A, 40 + index, 1'b1);
      overflow_at_vss(PORT_B, 40 + index, 1'b0);
    join
    check_overflow_counts(ignored, what);
    finish_burst_frame(what);
    check_registers();
  endtask

  // ---- silent port --------------------------------------------------------------

  task automatic run_silent();
    chunk_div = 10;
    height    = 8;
    set_ready(80);
    start_up();
    fork
      begin
        send_lines(PORT_A, 1, 0, height - 1);
        send_blank_line(PORT_A);

        // port A stops after line 5 of frame 2
        send_vss(PORT_A);
        repeat (2) send_blank_line(PORT_A);
        send_lines(PORT_A, 2, 0, 5);
        wait_lines(PORT_A, 2);
        send_vss(PORT_A);
        repeat (2) send_blank_line(PORT_A);
        send_lines(PORT_A, 3, 0, height - 1);
      end
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, 3);
        wait_lines(PORT_B, 4);
        send_frame(PORT_B, 2, 2, 0);
        send_vss(PORT_B);
        repeat (2) send_blank_line(PORT_B);
        send_lines(PORT_B, 3, 0, height - 1);
      end
    join
    wait_lines_seen(0, 3 * height, 4000, "silent");
    repeat (200) @(negedge core_clk);
    check_line_rates("silent, frames 1 to 3");
    compare_decoders(1'b0);

    // two-line frames from frame 4 on
    send_one(PORT_A, pps_packet(2, chunk_div * 24, 8));
    note_config();
    height = 2;
    #(2500.0);
    for (int frame = 4; frame < 6; frame++) begin
      fork
        send_frame(PORT_A, frame);
        begin
          wait_lines(PORT_B, 1);
          send_frame(PORT_B, frame);
        end
      join
    end
    wait_lines_seen(0, 2 * height, 3000, "silent, frames 4 and 5");
    repeat (400) @(negedge core_clk);

    // Port B sends no line of frame 6, and its next VSS comes once port A
    // has finished frame 7. Port B then opens frame 8 and must first mark
    // its lines of frames 6 and 7 lost.
    fork
      begin
        send_frame(PORT_A, 6);
        send_frame(PORT_A, 7);
      end
      send_vss(PORT_B);
    join
    port_idle(PORT_B, 2 * line_cycles(PORT_B));
    model.absent_frame(PORT_B);
    fork
      send_frame(PORT_B, 8);
      begin
        port_idle(PORT_A, 20);
        send_frame(PORT_A, 8);
      end
    join
    wait_lines_seen(0, 5 * height, 3000, "silent, frames 6 to 8");
    repeat (200) @(negedge core_clk);
    check_line_rates("silent, frames 4 to 8");
    compare_decoders(1'b0);
    check_registers();
    silent_rate();
    silent_overtake();
  endtask

  // ---- ULPS entry and exit mid-frame --------------------------------------------

  task automatic send_discarded_line(int port);
    send(port, '{short_packet(DT_HSS), pixel(port, 9, 9)});
  endtask

  task automatic run_ulps();
    discard_free = 1'b1;
    chunk_div = 10;
    height    = 8;
    set_ready(80);
    start_up();
    fork
      begin
        // frame 1 full, port B leaves it for ULPS after line 3
        send_lines(PORT_A, 1, 0, height - 1);
        repeat (2) send_blank_line(PORT_A);

        // frame 2 in partial update
        model.skip_slot(PORT_B);
        send_vss(PORT_A);
        send_blank_line(PORT_A);
        send_lines(PORT_A, 2, 0, 3);
        status_expect = 32'h0000_002C;
        stopped[2] = 1'b1;
        stopped[3] = 1'b1;
        send_lines(PORT_A, 2, 4, height - 1);
        repeat (2) send_blank_line(PORT_A);

        // frame 3 full, port A leaves it for ULPS after line 4
        send_vss(PORT_A);
        send_blank_line(PORT_A);
        send_lines(PORT_A, 3, 0, 4);
        wait_lines(PORT_A, 1);
        model.port_ulps(PORT_A);
        u_drive_a.enter_ulps();
      end
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, 3);
        wait_lines(PORT_B, 1);
        model.port_ulps(PORT_B);
        u_drive_b.enter_ulps();
        wait_lines(PORT_B, 4 + 2 + 1 + 2);
        check_status_now(32'h0000_002C, "partial update in frame 2");
        u_drive_b.exit_ulps();
        stopped[2] = 1'b0;
        stopped[3] = 1'b0;
        send_discarded_line(PORT_B);
        wait_lines(PORT_B, height - 4 + 2 - 1);

        // frame 3
        send_vss(PORT_B);
        wait_lines(PORT_B, 1);
        send_lines(PORT_B, 3, 0, height - 1);
        repeat (2) send_blank_line(PORT_B);

        // frame 4 without port A, in full load
        model.absent_frame(PORT_A);
        send_vss(PORT_B);
        send_blank_line(PORT_B);
        send_lines(PORT_B, 4, 0, 3);
        check_status_now(32'h0000_0042, "port A in ULPS with port B streaming");
        fork
          begin
            ready_percent[0] = 0;
            ready_percent[1] = 0;
            u_drive_a.exit_ulps();
            send_discarded_line(PORT_A);
            wait_lines(PORT_A, 1);
            ready_percent[0] = 80;
            ready_percent[1] = 80;
          end
        join_none
        send_lines(PORT_B, 4, 4, height - 1);
        repeat (2) send_blank_line(PORT_B);
      end
    join

    // frame 5 on both
    fork
      send_frame(PORT_A, 5);
      send_frame(PORT_B, 5);
    join
    wait_lines_seen(0, 5 * height, 4000, "ulps");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    status_expect = 32'h0000_0060;
    check_registers();
  endtask

  // The stop bits follow the lanes of a streaming port, so they are masked.
  task automatic check_status_now(bit [31:0] want, string what, bit [31:0] mask = 32'hFFFF_FF9F);
    bit [31:0] value;
    read_register(REG_STATUS, value);
    if ((value & mask) !== (want & mask)) bench_error($sformatf("%s: status %h, expected %h", what, value, want));
  endtask

  // ---- port resets ----------------------------------------------------------------

  // Port A is reset right after its line 0 while decoder 0 holds that line
  // for four line times, so the lost lines behind it must not take its slot.
  // Port B is reset in the middle of its line 4.
  task automatic run_port_reset(int port);
    int        other;
    int        first_lost;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    discard_free = 1'b1;
    other        = 1 - port;
    first_lost   = port == PORT_A ? 1 : 4;
    chunk_div    = 10;
    height       = 8;
    set_ready(80);
    start_up();
    fork
      begin
        send_lines(other, 1, 0, height - 1);
        send_vss(other);
        send_lines(other, 2, 0, height - 1);
      end
      begin
        wait_lines(port, 1);
        send_lines(port, 1, 0, first_lost - 1);

        // reset in the middle of the next line
        fork
          send_line(port, 1, first_lost);
          begin
            port_idle(port, 30);
            if (port == PORT_A) u_drive_a.abort = 1'b1;
            else                u_drive_b.abort = 1'b1;
          end
        join
        if (port == PORT_A) u_drive_a.abort = 1'b0;
        else                u_drive_b.abort = 1'b0;
        model.port_reset(port, first_lost, first_lost);
        forget_registers(1'b0, port == PORT_A, port == PORT_B);
        pulse_port_reset(port, 1'b1);

        // first word of the next VSS at the first sampling edge
        send(port, '{short_packet(DT_VSS)}, -1, 0);
        repeat (port == PORT_A ? 7 : 5) send_blank_line(port);
        send_lines(port, 2, 0, height - 1);
      end
      if (port == PORT_A) begin
        while (observed[0].size() < 1) @(negedge core_clk);
        ready_percent[0] = 0;
        wait_lines(PORT_A, 4);
        ready_percent[0] = 80;
      end
    join
    wait_lines_seen(0, 2 * height, 3000, "port reset");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();

    // Frames 3 to 5 with every decoder ready. The reset port runs two lines
    // ahead into frame 4 and is reset after its line 1 there, while the
    // other port still sends frame 3. Its lost lines of frame 4 must follow
    // the other port's records, so no marker waits for a slot.
    set_ready(100);
    read_register(REG_WRITE_STALLS, stalls_before);
    fork
      begin
        send_frame(port, 3);
        send_vss(port);
        send_lines(port, 4, 0, 1);
        port_idle(port, 60);
        model.port_reset(port, 2, 2);
        forget_registers(1'b0, port == PORT_A, port == PORT_B);
        pulse_port_reset(port);
      end
      begin
        wait_lines(other, 2);
        send_frame(other, 3);
        send_frame(other, 4);
      end
    join
    fork
      send_frame(port, 5);
      begin
        wait_lines(other, 2);
        send_frame(other, 5);
      end
    join
    wait_lines_seen(0, 3 * height, 3000, "second port reset");
    repeat (200) @(negedge core_clk);
    read_register(REG_WRITE_STALLS, stalls_after);
    if (stalls_after != stalls_before)
      bench_error($sformatf("bank write stalls rose from %0d to %0d with every decoder ready",
                            stalls_before, stalls_after));
    compare_decoders(1'b0);
    check_registers();
  endtask

  // ---- core reset -----------------------------------------------------------------

  // Core reset held for the given number of core cycles. The core's lines
  // in flight are compared as a prefix, and the model starts a new epoch.
  task automatic pulse_core_reset(int hold_cycles, int min_lines);
    @(negedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    core_held  = 1'b1;
    cut_open_lines();
    compare_decoders(1'b1, min_lines);
    model.reset_core();
    consumed = '{0, 0, 0, 0};
    frames_done   = 0;
    data_released = 1'b0;
    config_before = 32'h0004_2803;
    config_expect = 32'h0004_2803;
    forget_registers(1'b1, 1'b0, 1'b0);
    reg_manual      = 1'b1;
    reg_manual_addr = 5'h00;
    repeat (hold_cycles) @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = core_cycle;
    repeat (5) @(negedge core_clk);
    reg_manual = 1'b0;
  endtask

  // Line 3 is the first line measured after the reset, so register 0x11
  // must read 9 right after its release. The parity of its release cycle
  // against the reset is noted.
  task automatic check_first_measured(string what);
    bit [31:0] value;
    wait_lines_seen(0, 4, 3000, what);
    if (observed[1].size() < 4) return;
    read_register(REG_RELEASE_MAX, value);
    if (value != 9)
      bench_error($sformatf("%s: release latency maximum %0d after the first measured line, expected 9", what, value));
    phase_seen[(observed[1][3].release_cycle - core_released) % 2] = 1'b1;
    $display("%t %s: line 3 released %0d cycles after the core reset", $realtime,
             what, observed[1][3].release_cycle - core_released);
  endtask

  // Lines 0 to 2 are lost as malformed packets on both ports, so line 3 is
  // the first one measured, with port A's second chunk arriving last. The
  // reset and the traffic start at a word clock edge of one fixed phase to
  // core_clk, and the hold time sets the reset against the traffic.
  task automatic first_line_after_reset(int hold_cycles);
    real phase;
    wait_word_phase(2.0, 2.5, phase);
    fork
      pulse_core_reset(hold_cycles, 0);
      begin
        port_idle(PORT_B, 40);
        send_vss(PORT_B);
        for (int line = 0; line < 3; line++) send(PORT_B, '{short_packet(DT_HSS), pixel(PORT_B, 1, line, 24)});
        send_line(PORT_B, 1, 3);
      end
      begin
        port_idle(PORT_A, 40);
        send_vss(PORT_A);
        wait_lines(PORT_A, 1);
        for (int line = 0; line < 3; line++) send(PORT_A, '{short_packet(DT_HSS), pixel(PORT_A, 1, line, 24)});
        send_line(PORT_A, 1, 3);
      end
    join
    check_first_measured($sformatf("core reset of %0d cycles", hold_cycles));
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b1, 4);
    check_registers();
  endtask

  task automatic run_reset_core();
    discard_free = 1'b1;
    chunk_div = 10;
    height    = 8;
    set_ready(80);
    start_up();
    fork
      send_lines(PORT_A, 1, 0, height - 1);
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, height - 1);
      end
      begin
        wait_lines(PORT_A, 4);
        pulse_core_reset(6, 1);
      end
    join

    // New epoch with the reset configuration, 1,080 lines. Lines 0 to 2
    // are lost on both ports, so line 3 is the first one measured for
    // register 0x11, and port A's second chunk is the last to arrive.
    fork
      begin
        send_vss(PORT_A);
        send(PORT_A, '{pps_packet(height, chunk_div * 24, 5), config_write(CFG_CHUNK_SIZE, 8'(chunk_div))});
        note_config();
        wait_lines(PORT_A, 1);
        for (int line = 0; line < 3; line++) send_bad_line(PORT_A, 1, line);
        send_line(PORT_A, 1, 3);
      end
      begin
        send_vss(PORT_B);
        for (int line = 0; line < 3; line++) send_bad_line(PORT_B, 1, line);
        send_line(PORT_B, 1, 3);
      end
    join
    check_first_measured("reset in mid-frame");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b1, 4);
    check_registers();

    // The first measured line again, until its release has come both an odd
    // and an even number of cycles after the reset.
    for (int attempt = 1; attempt <= 4 && !(phase_seen[0] && phase_seen[1]); attempt++)
      first_line_after_reset(6 + attempt);
    if (!(phase_seen[0] && phase_seen[1]))
      bench_error("first measured line released in one phase of the core reset only");
  endtask

  // ---- BIST in mid-frame ------------------------------------------------------------

  // Port B enters ULPS in mid-frame and stops its word clock, so BIST holds
  // it in reset after the acknowledge timeout. Port A streams into the BIST.
  task automatic run_bist();
    bit [31:0] value;
    chunk_div = 10;
    height    = 8;
    set_ready(80);
    start_up();
    fork
      begin
        send_lines(PORT_A, 1, 0, height - 1);
      end
      begin
        wait_lines(PORT_B, 2);
        send_lines(PORT_B, 1, 0, 1);
        wait_lines(PORT_B, 1);
        u_drive_b.enter_ulps();
        model.port_ulps(PORT_B);
        repeat (8) @(negedge ppib_clk);
        clock_run[1] = 1'b0;
      end
      begin
        wait_lines(PORT_A, 5);
        @(negedge core_clk);
        bist_start       = 1'b1;
        bist_armed       = 1'b1;
        bist_start_cycle = core_cycle;
        grace            = 1'b1;
        forget_registers(1'b0, 1'b1, 1'b1);
        repeat (32) @(negedge core_clk);
        cut_open_lines();
        grace = 1'b0;
        compare_decoders(1'b1, 1);
        model.new_epoch();
        consumed = '{0, 0, 0, 0};
        foreach (model.ports[p]) begin
          model.ports[p].held = 1'b1;
          foreach (model.ports[p].counters[i]) model.ports[p].counters[i] = 0;
        end
        forget_registers(1'b0, 1'b1, 1'b1);
        foreach (silent[k]) silent[k] = 1'b1;
        repeat (100) @(negedge core_clk);
        check_status_now(32'h0000_0005, "BIST running", 32'hFFFF_FE1F);

        // a second edge during the run is ignored
        bist_start = 1'b0;
        repeat (3) @(negedge core_clk);
        bist_start = 1'b1;
        while (!bist_seen_done && core_cycle - bist_start_cycle < 12000) @(negedge core_clk);
        foreach (silent[k]) silent[k] = 1'b0;
        foreach (model.ports[p]) model.ports[p].held = 1'b0;
        repeat (20) @(negedge core_clk);
        bist_start     = 1'b0;
        bist_low_cycle = core_cycle;
        repeat (20) @(negedge core_clk);
        read_register(REG_STATUS, value);
        if (value[0] !== 1'b0) bench_error("BIST busy after bist_done");
      end
    join
    if (!bist_seen_done) bench_error("no bist_done");

    // Port B wakes up, and reception resumes at the next VSS of each port.
    // Port A trails and loses its last line, which shows whether the release
    // latency and lost-line tables were cleared at the end of BIST. Decoder
    // 0 holds line 0 until port A has sent six lines, so bank 0 must not
    // take a fifth line on a credit left over from the table clears.
    clock_run[1] = 1'b1;
    repeat (4) @(negedge ppib_clk);
    u_drive_b.exit_ulps();
    repeat (100) @(negedge ppib_clk);
    ready_percent[0] = 0;
    fork
      begin
        wait_lines(PORT_A, 1);
        send_vss(PORT_A);
        send_lines(PORT_A, 2, 0, 5);
        ready_percent[0] = 80;
        send_lines(PORT_A, 2, 6, height - 2);
        send_bad_line(PORT_A, 2, height - 1);
      end
      send_frame(PORT_B, 2);
    join
    wait_lines_seen(0, height, 3000, "after BIST");
    repeat (200) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();
  endtask

  // ---- words waiting at a decoder on a mode change ----------------------------

  // The decoder takes the words of one released line until one or two are
  // left, then holds ready low. Whether the second-last word is taken
  // depends on the order of the two processes at the falling edge.
  task automatic hold_last_words(int decoder, int index);
    observed_line line;
    while (observed[decoder].size() <= index) @(negedge core_clk);
    line = observed[decoder][index];
    ready_percent[decoder] = 100;
    while (!line.closed && line.words.size() < chunk_div * 4 - 2) @(negedge core_clk);
    ready_percent[decoder] = 0;
  endtask

  // The mode must stay as it is while the words wait, and each word must
  // be taken once after ready rises.
  task automatic release_last_words(int decoder, int index, bit [31:0] status, string what);
    observed_line line;
    longint       limit;
    line = observed[decoder][index];
    repeat (300) @(negedge core_clk);
    if (line.closed || dec_valid[decoder] !== 1'b1)
      bench_error($sformatf("%s: no word waiting at decoder %0d", what, decoder));
    check_status_now(status, what);
    ready_percent[decoder] = 100;
    limit = core_cycle + 100;
    while (!line.closed && core_cycle < limit) @(negedge core_clk);
    if (!line.closed) bench_error($sformatf("%s: decoder %0d took no last word", what, decoder));
  endtask

  // ---- resets and BIST in partial update and idle -----------------------------

  task automatic send_eotp(int port);
    send_one(port, short_packet(DT_EOTP, 8'h0F, 8'h0F));
  endtask

  // A port reset while the port is in ULPS, with the pin held low for four
  // word clocks. With stop_clock set, the word clock stops before the pin
  // is released and stays stopped.
  task automatic quiet_port_reset(int port, bit stop_clock);
    model.port_reset(port, height, height);
    forget_registers(1'b0, port == PORT_A, port == PORT_B);
    clock_run[port] = 1'b1;
    if (port == PORT_A) begin
      @(negedge ppia_clk);
      ppia_rst_n = 1'b0;
      repeat (4) @(negedge ppia_clk);
    end else begin
      @(negedge ppib_clk);
      ppib_rst_n = 1'b0;
      repeat (4) @(negedge ppib_clk);
    end
    if (stop_clock) begin
      clock_run[port] = 1'b0;
      #(30.0);
    end
    if (port == PORT_A) ppia_rst_n = 1'b1;
    else                ppib_rst_n = 1'b1;
  endtask

  task automatic check_port_counters(string what, bit port_a, bit port_b);
    bit [31:0] value;
    for (int address = REG_PORT_A; address <= REG_IGNORED_B; address++) begin
      if ((address inside {[REG_PORT_A:REG_PORT_A + 5], REG_IGNORED_A} && port_a) ||
          (address inside {[REG_PORT_B:REG_PORT_B + 5], REG_IGNORED_B} && port_b)) begin
        read_register(address, value);
        if (value != 0) bench_error($sformatf("%s: port counter %h reads %0d", what, address, value));
      end
    end
  endtask

  // BIST with no line in release. The power mode in force before the start
  // applies again after bist_done, and every port counter reads 0.
  task automatic quiet_bist(int mode, string what);
    compare_decoders(1'b0);
    model.new_epoch();
    consumed = '{0, 0, 0, 0};
    @(negedge core_clk);
    fail_before      = fail_expected;
    fail_expected    = faulted_sram >= 0;
    bist_start       = 1'b1;
    bist_armed       = 1'b1;
    bist_seen_done   = 1'b0;
    bist_low_cycle   = -1;
    bist_start_cycle = core_cycle;
    foreach (model.ports[p]) begin
      model.ports[p].held = 1'b1;
      foreach (model.ports[p].counters[i]) model.ports[p].counters[i] = 0;
    end
    forget_registers(1'b0, 1'b1, 1'b1);
    foreach (silent[k]) silent[k] = 1'b1;
    while (!bist_seen_done && core_cycle - bist_start_cycle < 12000) @(negedge core_clk);
    if (!bist_seen_done) bench_error($sformatf("%s: no bist_done", what));
    foreach (silent[k]) silent[k] = 1'b0;
    foreach (model.ports[p]) model.ports[p].held = 1'b0;
    repeat (20) @(negedge core_clk);
    bist_start     = 1'b0;
    bist_low_cycle = core_cycle;
    wait_mode(mode, 200);
    check_port_counters(what, 1'b1, 1'b1);
  endtask

  // Run idle goes on from partial update with port B's word clock stopped.
  // Every port accepts a packet before each BIST, so that the BIST's port
  // resets clear counters whose synchronizers the power mode has stopped.
  task automatic idle_resets();
    quiet_bist(1, "BIST in partial update");

    // both ports send a packet, then idle with port A's word clock stopped
    clock_run[1] = 1'b1;
    repeat (4) @(negedge ppib_clk);
    u_drive_b.exit_ulps();
    stopped[2] = 1'b0;
    stopped[3] = 1'b0;
    fork
      send_eotp(PORT_A);
      send_eotp(PORT_B);
    join
    fork
      u_drive_a.enter_ulps();
      u_drive_b.enter_ulps();
    join
    repeat (8) @(negedge ppia_clk);
    clock_run[0] = 1'b0;
    wait_mode(2, 400);
    foreach (stopped[k]) stopped[k] = 1'b1;
    quiet_bist(2, "BIST in idle");

    // reception resumes at the next VSS, in a frame of the reset height
    clock_run[0] = 1'b1;
    repeat (4) @(negedge ppia_clk);
    fork
      u_drive_a.exit_ulps();
      u_drive_b.exit_ulps();
    join
    foreach (stopped[k]) stopped[k] = 1'b0;
    fork
      begin
        send_vss(PORT_A);
        send_lines(PORT_A, 1, 0, 1);
      end
      begin
        send_vss(PORT_B);
        send_lines(PORT_B, 1, 0, 1);
      end
    join
    wait_lines_seen(0, 2, 3000, "after BIST in idle");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b1, 2);
    status_expect = 32'h0000_0060;
    check_registers();
  endtask

  // Run partial goes on in partial update. Port B is reset with its word
  // clock running, sends a packet and enters ULPS again, and is reset once
  // more and left with its clock stopped. Decoder 0 then holds the last
  // words of port A's last line while port A enters ULPS.
  task automatic partial_resets();
    quiet_port_reset(PORT_B, 1'b0);
    repeat (100) @(negedge core_clk);
    check_status_now(32'h0000_002C, "partial update after a port B reset");
    check_port_counters("port B reset in partial update", 1'b0, 1'b1);

    u_drive_b.exit_ulps();
    stopped[2] = 1'b0;
    stopped[3] = 1'b0;
    send_eotp(PORT_B);
    u_drive_b.enter_ulps();
    wait_mode(1, 400);
    stopped[2] = 1'b1;
    stopped[3] = 1'b1;
    quiet_port_reset(PORT_B, 1'b1);
    repeat (100) @(negedge core_clk);
    check_status_now(32'h0000_002C, "partial update after a port B reset with its clock stopped");
    check_port_counters("port B reset with its clock stopped", 1'b0, 1'b1);

    send_one(PORT_A, pps_packet(2, chunk_div * 24, 9));
    note_config();
    height = 2;
    #(2500.0);
    fork
      send_frame(PORT_A, 4);
      hold_last_words(0, height - 1);
    join
    u_drive_a.enter_ulps();
    model.port_ulps(PORT_A);
    release_last_words(0, height - 1, 32'h0000_000E, "decoder 0 holds the last words before idle");
    wait_mode(2, 1500);
    foreach (stopped[k]) stopped[k] = 1'b1;
    repeat (100) @(negedge core_clk);
    compare_decoders(1'b0);
    status_expect = 32'h0000_0016;
    check_registers();
  endtask

  // ---- decoder rate while a longer chunk is written ---------------------------

  // Every line taken with ready held high must average two cycles a word or
  // less from its first to its last transfer.
  function automatic void check_line_rates(string what);
    foreach (observed[k]) foreach (observed[k][i]) begin
      observed_line line;
      longint       cycles;
      line   = observed[k][i];
      cycles = line.last_cycle - line.first_cycle + 1;
      if (line.lost || !line.closed || line.cut || !line.ready_steady || line.words.size() == 0) continue;
      if (cycles > 2 * line.words.size())
        bench_error($sformatf("%s: decoder %0d line released in cycle %0d took %0d cycles for %0d words",
                              what, k, line.release_cycle, cycles, line.words.size()));
    end
  endfunction

  // Slice count 2 and chunk 216. Port A leaves out line 3 of frame 9, so
  // that line waits in bank 2's odd SRAM. Port B loads a chunk of 744 bytes
  // for frame 10, and port A's VSS is timed so that bank 2 reads the waiting
  // line while port B's line 1 of frame 10 is written into the same SRAM.
  // The read overlaps the write for VSS delays of about 80 to 120 word
  // clocks after port B's line 1 starts, so 95 sits inside that window.
  // A read that reaches a buffered write to its own address must wait for
  // it. With a slice count of 2 a line's one chunk can be the last data of
  // its release, so port B's line 0 is placed to release line 0 just before
  // port A's line 2 streams into the same SRAM of bank 0. Line 1 is cut on
  // both ports, so bank 0 goes on from line 0 to line 2 with the tail of
  // line 2 still in its write buffer, below the high-water mark because
  // line 3 comes late. Each frame starts at one phase of the word clocks,
  // and the timed bursts have no lane skew, so the read meets words 22, 23
  // and 26 of line 2 in every frame. The frames write one buffer entry more
  // than a multiple of 16, so 16 frames place each word in every entry.
  task automatic silent_overtake();
    bit  port_b_started;
    real phase;
    send_one(PORT_A, config_write(CFG_CHUNK_SIZE, 8'd9));
    note_config();
    #(2500.0);
    for (int step = 0; step < 16; step++) begin
      int frame;
      frame          = 11 + step;
      port_b_started = 1'b0;
      wait_word_phase(0.0, 1.0, phase);
      fork
        begin
          send(PORT_B, '{short_packet(DT_VSS)}, -1, 0);
          port_idle(PORT_B, 80);
          port_b_started = 1'b1;
          send(PORT_B, '{short_packet(DT_HSS), pixel(PORT_B, frame, 0)}, -1, 0);
          for (int line = 1; line < height; line++)
            send_cut(PORT_B, '{short_packet(DT_HSS), pixel(PORT_B, frame, line)}, line_bytes(PORT_B));
        end
        begin
          send_vss(PORT_A);
          send_line(PORT_A, frame, 0);
          send_cut(PORT_A, '{short_packet(DT_HSS), pixel(PORT_A, frame, 1)}, line_bytes(PORT_A));
          wait (port_b_started);
          port_idle(PORT_A, 34);
          send(PORT_A, '{short_packet(DT_HSS), pixel(PORT_A, frame, 2)}, -1, 0);
          port_idle(PORT_A, 150);
          send_line(PORT_A, frame, 3);
        end
      join
      repeat (300) @(negedge core_clk);
    end
    wait_lines_seen(0, 16 * height, 4000, "silent, reads behind buffered writes");
    repeat (300) @(negedge core_clk);
    compare_decoders(1'b0);
    check_registers();
  endtask

  task automatic silent_rate();
    event line_1_sent;
    set_ready(100);

    // The PPS and the slice-count write of one burst reach 0x12 three core
    // cycles apart, so the sweep leaves it alone until both are in.
    config_settling = 1'b1;
    send(PORT_A, '{pps_packet(4, 216, 10), config_write(CFG_SLICE_COUNT, 8'd2)});
    note_config();
    height    = 4;
    chunk_div = 9;
    #(1500.0);
    config_settling = 1'b0;
    #(1000.0);
    fork
      begin
        send_vss(PORT_A);
        send_lines(PORT_A, 9, 0, height - 2);
        @(line_1_sent);
        port_idle(PORT_A, 95);
        send_vss(PORT_A);
        send_lines(PORT_A, 10, 0, height - 1);
      end
      begin
        send_vss(PORT_B);
        send_lines(PORT_B, 9, 0, height - 1);
        send_one(PORT_B, config_write(CFG_CHUNK_SIZE, 8'd31));
        note_config();
        #(2500.0);
        send_vss(PORT_B);
        send_line(PORT_B, 10, 0);
        -> line_1_sent;
        send_lines(PORT_B, 10, 1, height - 1);
      end
    join
    wait_lines_seen(0, 2 * height, 4000, "silent, frames 9 and 10");
    repeat (300) @(negedge core_clk);
    check_line_rates("silent, frames 9 and 10");
    compare_decoders(1'b0);
    check_registers();
  endtask

  // ---- BIST against faulty SRAMs ---------------------------------------------

  // Run bist_fault belongs to the fault bench, which breaks the SRAM that
  // faulted_sram names during each BIST. Every SRAM is faulted alone once,
  // and BISTs of fault-free SRAMs come first and last.
  task automatic run_bist_fault();
    reset_all();
    repeat (100) @(negedge core_clk);
    quiet_bist(0, "BIST of fault-free SRAMs");
    for (int sram = 0; sram < SRAM_COUNT; sram++) begin
      faulted_sram = sram;
      quiet_bist(0, $sformatf("BIST with %s faulted", sram_name(sram)));
    end
    faulted_sram = -1;
    quiet_bist(0, "BIST after the faulted ones");
    repeat (100) @(negedge core_clk);
  endtask

  task automatic run_unknown();
    bench_error($sformatf("unknown test %s", test_name));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_bench();
    $display("FIGURE first_word_cycles %0d", first_word_worst);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  initial begin
    real limit_us;
    model = new();
    foreach (reg_valid[i]) reg_valid[i] = 1'b0;
    foreach (reg_settle[i]) reg_settle[i] = 0;
    foreach (reg_seen[i]) reg_seen[i] = 32'h0;
    foreach (pps_now[i]) pps_now[i] = 8'h00;
    foreach (pps_last[i]) pps_last[i] = 8'h00;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (check_codes() != 0) bench_error("ECC or CRC generator disagrees with the DSI reference values");
    $display("test %s, core clock %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":    run_workload();
      "partial":     run_partial();
      "idle":        run_idle();
      "bist":        run_bist();
      "reset_core":  run_reset_core();
      "reset_porta": run_port_reset(PORT_A);
      "reset_portb": run_port_reset(PORT_B);
      "errors":      run_errors();
      "ulps":        run_ulps();
      "porch":       run_porch();
      "collide":     run_collide();
      "silent":      run_silent();
      "bist_fault":  run_bist_fault();
      default:       run_unknown();
    endcase

    finish_bench();
  end

  // watchdog
  initial begin
    #(2500000.0);
    bench_error("watchdog expired");
    finish_bench();
  end

endmodule
