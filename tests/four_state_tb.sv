// ============================================================================
// four_state_tb.sv  --  control outputs known after reset, Icarus
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import dsirx_pkg::SCAN_CHAINS;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ppia_clk   = 1'b0;
  logic ppib_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ppia_rst_n = 1'b0;
  logic ppib_rst_n = 1'b0;

  always #3.75 core_clk = !core_clk;

  initial begin
    #2.7183;
    forever #5.3335 ppia_clk = !ppia_clk;
  end

  initial begin
    #3.2919;
    forever #5.3335 ppib_clk = !ppib_clk;
  end

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  logic [47:0] dec_data [4];
  logic [3:0]  dec_valid;
  logic [3:0]  dec_sof;
  logic [3:0]  dec_last;
  logic [3:0]  dec_line_ready;
  logic [3:0]  dec_lost;
  logic [31:0] pps_data;
  logic [3:0]  pps_seq;
  logic [31:0] reg_rdata;
  logic        bist_done;
  logic        bist_fail;
  logic [SCAN_CHAINS-1:0] scan_out;

  dsirx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .reg_addr        (5'd0),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ppia_clk        (ppia_clk),
    .ppia_rst_n      (ppia_rst_n),
    .ppia_data       (64'd0),
    .ppia_valid      (8'd0),
    .ppia_active     (4'd0),
    .ppia_sync       (4'd0),
    .ppia_ulps_n     (4'hf),
    .ppia_stop       (4'hf),
    .ppib_clk        (ppib_clk),
    .ppib_rst_n      (ppib_rst_n),
    .ppib_data       (64'd0),
    .ppib_valid      (8'd0),
    .ppib_active     (4'd0),
    .ppib_sync       (4'd0),
    .ppib_ulps_n     (4'hf),
    .ppib_stop       (4'hf),
    .pps_addr        (5'd0),
    .pps_data        (pps_data),
    .pps_seq         (pps_seq),
    .dec0_data       (dec_data[0]),
    .dec0_valid      (dec_valid[0]),
    .dec0_ready      (1'b1),
    .dec0_sof        (dec_sof[0]),
    .dec0_last       (dec_last[0]),
    .dec0_line_ready (dec_line_ready[0]),
    .dec0_lost       (dec_lost[0]),
    .dec1_data       (dec_data[1]),
    .dec1_valid      (dec_valid[1]),
    .dec1_ready      (1'b1),
    .dec1_sof        (dec_sof[1]),
    .dec1_last       (dec_last[1]),
    .dec1_line_ready (dec_line_ready[1]),
    .dec1_lost       (dec_lost[1]),
    .dec2_data       (dec_data[2]),
    .dec2_valid      (dec_valid[2]),
    .dec2_ready      (1'b1),
    .dec2_sof        (dec_sof[2]),
    .dec2_last       (dec_last[2]),
    .dec2_line_ready (dec_line_ready[2]),
    .dec2_lost       (dec_lost[2]),
    .dec3_data       (dec_data[3]),
    .dec3_valid      (dec_valid[3]),
    .dec3_ready      (1'b1),
    .dec3_sof        (dec_sof[3]),
    .dec3_last       (dec_last[3]),
    .dec3_line_ready (dec_line_ready[3]),
    .dec3_lost       (dec_lost[3])
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 23;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  int                  unknown_cycles [CONTROLS];
  realtime             first_unknown [CONTROLS];
  string               field_names [5] = '{"valid", "sof", "last", "line_ready", "lost"};

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      control[5 * port + 0] = dec_valid[port];
      control[5 * port + 1] = dec_sof[port];
      control[5 * port + 2] = dec_last[port];
      control[5 * port + 3] = dec_line_ready[port];
      control[5 * port + 4] = dec_lost[port];
    end
    control[20] = bist_done;
    control[21] = bist_fail;
    control[22] = ^pps_seq;
  end

  initial begin
    for (int port = 0; port < 4; port++) begin
      for (int field = 0; field < 5; field++) begin
        control_name[5 * port + field] = $sformatf("dec%0d_%s", port, field_names[field]);
      end
    end
    control_name[20] = "bist_done";
    control_name[21] = "bist_fail";
    control_name[22] = "pps_seq";
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // All three resets are held for eight word clocks, which covers the four
  // cycles of each clock that a reset needs.
  initial begin
    int unknown;
    int checked;

    repeat (RESET_CYCLES) @(posedge ppia_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ppia_rst_n = 1'b1;
    ppib_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = $realtime;
          unknown_cycles[index]++;
        end
      end
    end

    unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("four-state: %s unknown in %0d of %0d cycles, first at %0.1f ns",
                 control_name[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        unknown++;
      end
    end
    checked = CONTROLS;
    if (unknown > 0) begin
      $display("four-state: %0d of %0d control outputs unknown after reset", unknown, checked);
      $display("FAIL");
    end else begin
      $display("four-state: %0d control outputs known in %0d cycles after reset", checked, CHECK_CYCLES);
      $display("PASS");
    end
    $finish(0);
  end

endmodule
