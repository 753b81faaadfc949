// ============================================================================
// cdc_fifo.sv  --  port-to-core record FIFO on two 256x32 SRAMs
// ============================================================================

module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // ---- write side, port clock ----------------------------------------------
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_commit,
  input  logic        wr_rewind,
  output logic [8:0]  wr_free,
  output logic        wr_accept,

  // ---- read side, core clock ---------------------------------------------
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  input  logic        rd_between_records,
  input  logic        rd_clear,
  output logic        wr_side_in_reset,

  // ---- BIST, core clock ----------------------------------------------------
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int OUTPUT_SLOTS = 4;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // Each side raises its up flag after its own reset only once the other
  // side reports that it has seen it down and cleared, so a reset of either
  // side alone, however short, clears both. The synchronizers reset to 0 so
  // that their reset value never stands for such a report.

  logic write_up;
  logic write_saw_down;
  logic read_up;
  logic read_saw_down;
  logic read_up_at_write;
  logic read_saw_down_at_write;
  logic write_up_at_read;
  logic write_saw_down_at_read;

  logic [8:0] read_gray;
  logic       acknowledge;

  sync_2ff #(.WIDTH(2)) u_sync_read_state (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({read_up, read_saw_down}),
    .q     ({read_up_at_write, read_saw_down_at_write})
  );

  sync_2ff #(.WIDTH(2)) u_sync_write_state (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({write_up, write_saw_down}),
    .q     ({write_up_at_read, write_saw_down_at_read})
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic       write_active;
  logic       write_active_synced;
  logic       sram_running;
  logic [8:0] write_pointer;
  logic [8:0] commit_pointer;
  logic [8:0] sent_pointer;
  logic       request;
  logic       acknowledge_at_write;
  logic [8:0] read_gray_at_write;
  logic [8:0] read_pointer_at_write;
  logic       sram_clock_enable;
  logic       sram_write;

  logic [8:0] write_pointer_next;
  logic [8:0] commit_pointer_next;
  logic [8:0] used;
  logic [8:0] free_now;
  logic [8:0] free_after_write;

  // ---- write repeater ------------------------------------------------------
  // The parser interface is registered once here, beside the SRAMs, because
  // the parser can sit far from the macros. Writes, commits and rewinds all
  // pass through this stage. A commit leaves for the read side at the edge
  // that writes its last entry, so it never arrives ahead of its data.
  logic        stage_valid;
  logic        stage_commit;
  logic        stage_rewind;
  logic [63:0] stage_data;

  assign write_active = write_up & read_up_at_write;
  assign sram_write   = stage_valid & !test_mode;

  always_comb begin
    write_pointer_next = write_pointer + 9'(stage_valid);
    if (stage_rewind) begin
      write_pointer_next = commit_pointer;
    end
  end

  assign commit_pointer_next = stage_commit ? write_pointer_next : commit_pointer;

  // Free count
  // The write entering the stage is counted as used, so wr_free is as fresh
  // as without the stage. A rewind in the stage is credited a cycle late. A
  // pointer that is not yet reset on the read side can look ahead of the
  // write pointer for a cycle, so the count is clamped.
  assign read_pointer_at_write = from_gray(read_gray_at_write);
  assign used                  = write_pointer_next - read_pointer_at_write;
  assign free_now              = used[8] ? 9'd0 : 9'd256 - used;
  assign free_after_write      = (free_now == 9'd0) ? 9'd0 : free_now - 9'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_up       <= 1'b0;
      write_saw_down <= 1'b1;
      wr_accept      <= 1'b0;
      wr_free        <= '0;
      sent_pointer   <= '0;
      request        <= 1'b0;
    end else begin
      if (!write_up) begin
        write_up <= read_saw_down_at_write;
      end

      if (write_active) begin
        write_saw_down <= 1'b0;
      end else if (write_up) begin
        write_saw_down <= 1'b1;
      end

      wr_accept <= write_active;

      if (!write_active) begin
        wr_free      <= '0;
        sent_pointer <= '0;
        request      <= 1'b0;
      end else begin
        wr_free <= wr_valid ? free_after_write : free_now;

        // Commits made while a transfer is in flight go with the next one.
        if ((request == acknowledge_at_write) & (sent_pointer != commit_pointer_next)) begin
          sent_pointer <= commit_pointer_next;
          request      <= !request;
        end
      end
    end
  end

  // ---- SRAM controls -------------------------------------------------------
  // The registers that drive the SRAM pins and the write clock gate have no
  // asynchronous reset, so a port reset never changes them near an SRAM
  // clock edge, where the macro could write at an address of mixed old and
  // cleared bits. The gate's enable takes write_active at each edge and
  // closes one or two word clocks into a reset, well before BIST switches
  // the macros to core_clk. The pointers and the stage run on until the
  // synchronized copy of write_active falls, so that their own inputs never
  // change between edges, and they are clear within the four word clocks of
  // a port reset. An entry written after the reset was asserted is never
  // committed. With the word clock stopped these registers hold, and the
  // SRAMs see no write clock edge.
  sync_2ff u_sync_write_active (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (write_active),
    .q     (write_active_synced)
  );

  assign sram_running = write_active | write_active_synced;

  always_ff @(posedge wr_clk) begin
    sram_clock_enable <= write_active;
    if (!sram_running) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      stage_valid    <= 1'b0;
      stage_commit   <= 1'b0;
      stage_rewind   <= 1'b0;
    end else begin
      stage_valid    <= wr_valid;
      stage_commit   <= wr_commit;
      stage_rewind   <= wr_rewind;
      write_pointer  <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
    end
  end

  // Stage data
  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      stage_data <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(9)) u_sync_read_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  sync_2ff u_sync_acknowledge (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_write)
  );

  // ---- SRAM write clock ----------------------------------------------------
  logic sram_write_clk;

  clock_gate u_write_clock_gate (
    .clk         (wr_clk),
    .enable      (sram_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_write_clk)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       read_active;
  logic       read_clear;
  logic       request_at_read;
  logic [8:0] staged_pointer;
  logic       staged;
  logic [8:0] committed_pointer;
  logic [8:0] issue_limit;
  logic [8:0] issue_pointer;
  logic [2:0] outstanding;

  logic       sram_read;
  logic [7:0] sram_read_address;
  logic       sram_data_valid;
  logic       capture_valid;
  logic [63:0] capture_data;
  logic [63:0] sram_dout;

  logic       pop;
  logic       issue;
  logic       output_valid;
  logic       drain_end;

  // While the write side is down the read side goes on serving the record
  // in progress from committed entries. The output is masked as soon as the
  // reader is between records, so that no new record header is popped in the
  // cycle in which the FIFO clears.
  assign drain_end   = !write_up_at_read & rd_between_records;
  assign read_clear  = rd_clear | drain_end | !read_up;
  assign read_active = read_up & write_up_at_read & !read_saw_down;
  assign rd_valid    = output_valid & !drain_end;

  // A commit is read from in the same cycle in which it is taken.
  assign issue_limit = (staged & read_active) ? staged_pointer : committed_pointer;

  assign pop   = rd_valid & rd_ready;
  assign issue = read_up & !read_saw_down & (issue_pointer != issue_limit)
               & ((outstanding - 3'(pop)) < 3'(OUTPUT_SLOTS));

  sync_2ff u_sync_request (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (request),
    .q     (request_at_read)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_up          <= 1'b0;
      read_saw_down    <= 1'b1;
      wr_side_in_reset <= 1'b1;
    end else begin
      if (!read_up) begin
        read_up <= write_saw_down_at_read;
      end

      if (read_up & !read_saw_down & !write_up_at_read & read_clear) begin
        read_saw_down <= 1'b1;
      end else if (read_up & write_up_at_read) begin
        read_saw_down <= 1'b0;
      end

      wr_side_in_reset <= read_saw_down;
    end
  end

  // ---- committed pointer from the write side ------------------------------
  // The pointer is taken a cycle after the toggle and only if the write side
  // is still up, because its reset can flip the toggle a cycle before the
  // up flag falls on this side.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      acknowledge       <= 1'b0;
      staged_pointer    <= '0;
      staged            <= 1'b0;
      committed_pointer <= '0;
    end else if (read_clear | !read_active) begin
      if (read_clear) begin
        acknowledge       <= 1'b0;
        staged            <= 1'b0;
        committed_pointer <= '0;
      end
    end else begin
      staged <= 1'b0;
      if (request_at_read != acknowledge) begin
        staged_pointer <= sent_pointer;
        staged         <= 1'b1;
        acknowledge    <= request_at_read;
      end
      if (staged) begin
        committed_pointer <= staged_pointer;
      end
    end
  end

  // ---- SRAM read pipeline -------------------------------------------------
  // An entry is free for the write side as soon as its SRAM read is issued,
  // because the output registers and skid slots hold it from then on. The
  // Gray pointer therefore follows the issue pointer. Waiting for the router
  // to pop the entry would add the read pipeline and the router's stall on a
  // chunk header to the round trip from a commit to a freed entry.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      issue_pointer     <= '0;
      read_gray         <= '0;
      outstanding       <= '0;
      sram_read         <= 1'b0;
      sram_read_address <= '0;
      sram_data_valid   <= 1'b0;
      capture_valid     <= 1'b0;
    end else if (read_clear) begin
      issue_pointer     <= '0;
      read_gray         <= '0;
      outstanding       <= '0;
      sram_read         <= 1'b0;
      sram_data_valid   <= 1'b0;
      capture_valid     <= 1'b0;
    end else begin
      sram_read       <= issue;
      sram_data_valid <= sram_read;
      capture_valid   <= sram_data_valid;
      outstanding     <= outstanding + 3'(issue) - 3'(pop);
      if (issue) begin
        sram_read_address <= issue_pointer[7:0];
        issue_pointer     <= issue_pointer + 9'd1;
        read_gray         <= to_gray(issue_pointer + 9'd1);
      end
    end
  end

  // The SRAM output goes straight into this register beside the macro pins.
  always_ff @(posedge rd_clk) begin
    capture_data <= sram_dout;
  end

  // ---- output register and skid slots -------------------------------------
  logic [63:0] skid_data [OUTPUT_SLOTS-1];
  logic [1:0]  skid_count;
  logic        output_free;
  logic        skid_push;

  assign output_free = !output_valid | pop;
  assign skid_push   = capture_valid & !(output_free & (skid_count == 2'd0));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      output_valid <= 1'b0;
      rd_data      <= '0;
      skid_count   <= '0;
      for (int slot = 0; slot < OUTPUT_SLOTS - 1; slot++) begin
        skid_data[slot] <= '0;
      end
    end else if (read_clear) begin
      output_valid <= 1'b0;
      skid_count   <= '0;
    end else begin
      if (output_free) begin
        if (skid_count != 2'd0) begin
          output_valid <= 1'b1;
          rd_data      <= skid_data[0];
        end else if (capture_valid) begin
          output_valid <= 1'b1;
          rd_data      <= capture_data;
        end else begin
          output_valid <= 1'b0;
        end
      end

      if (output_free & (skid_count != 2'd0)) begin
        for (int slot = 0; slot < OUTPUT_SLOTS - 2; slot++) begin
          skid_data[slot] <= skid_data[slot + 1];
        end
        if (skid_push) begin
          skid_data[skid_count - 2'd1] <= capture_data;
        end
        skid_count <= skid_count - 2'd1 + 2'(skid_push);
      end else if (skid_push) begin
        skid_data[skid_count] <= capture_data;
        skid_count            <= skid_count + 2'd1;
      end
    end
  end

  // ==========================================================================
  // SRAMs and BIST
  // ==========================================================================

  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_dout;
  logic        bist_enable;

  assign bist_enable = bist_run & !test_mode;

  mbist_engine #(
    .ADDR_BITS    (8),
    .DATA_BITS    (64),
    .READ_LATENCY (2)
  ) u_mbist (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .run       (bist_run),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (bist_dout)
  );

  sram_2p_256x32 u_sram_lo (
    .wr_clk    (sram_write_clk),
    .wr_men    (sram_write),
    .wr_wen    (sram_write),
    .wr_addr   (write_pointer[7:0]),
    .wr_din    (stage_data[31:0]),
    .rd_clk    (rd_clk),
    .rd_men    (sram_read & !test_mode),
    .rd_ren    (sram_read),
    .rd_addr   (sram_read_address),
    .rd_dout   (sram_dout[31:0]),
    .bist_clk  (rd_clk),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_dout (bist_dout[31:0])
  );

  sram_2p_256x32 u_sram_hi (
    .wr_clk    (sram_write_clk),
    .wr_men    (sram_write),
    .wr_wen    (sram_write),
    .wr_addr   (write_pointer[7:0]),
    .wr_din    (stage_data[63:32]),
    .rd_clk    (rd_clk),
    .rd_men    (sram_read & !test_mode),
    .rd_ren    (sram_read),
    .rd_addr   (sram_read_address),
    .rd_dout   (sram_dout[63:32]),
    .bist_clk  (rd_clk),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[63:32]),
    .bist_dout (bist_dout[63:32])
  );

endmodule
