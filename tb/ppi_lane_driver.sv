// ============================================================================
// ppi_lane_driver.sv  --  four-lane PPI receive-side driver with skew
// ============================================================================

`timescale 1ns/1ps

module ppi_lane_driver
(
  input  logic        clk,
  output logic [63:0] data,
  output logic [7:0]  valid,
  output logic [3:0]  active,
  output logic [3:0]  sync,
  output logic [3:0]  ulps_n,
  output logic [3:0]  stop
);

  import dsirx_model_pkg::*;

  bit abort        = 1'b0;
  int skew_max     = 3;
  int lane_skew[4] = '{0, 0, 0, 0};

  initial begin
    data   = '0;
    valid  = '0;
    active = '0;
    sync   = '0;
    ulps_n = '1;
    stop   = '1;
  end

  // ==========================================================================
  // HS burst
  // ==========================================================================

  // The first word of the earliest lane is at the pins at the first rising
  // edge after the first falling edge that this task waits for. A forced
  // skew of -1 draws each lane's skew, -2 takes it from lane_skew. Without
  // close the last word stays driven, so another burst can follow at once.
  task automatic burst(octet_queue_t bytes, int forced_skew = -1, bit close = 1'b1);
    bit [15:0] lane_word[4][$];
    bit [1:0]  lane_valid[4][$];
    int        skew[4];
    int        least;
    int        length;

    // split over the lanes
    foreach (bytes[k]) begin
      int lane;
      int index;
      lane  = k % 4;
      index = k / 4;
      if (index % 2 == 0) begin
        lane_word[lane].push_back({8'($urandom), bytes[k]});
        lane_valid[lane].push_back(2'b01);
      end else begin
        lane_word[lane][index / 2][15:8] = bytes[k];
        lane_valid[lane][index / 2]      = 2'b11;
      end
    end

    // lane skew, earliest lane at zero
    least = 99;
    for (int n = 0; n < 4; n++) begin
      if (forced_skew == -2)
        skew[n] = lane_skew[n];
      else
        skew[n] = forced_skew >= 0 ? forced_skew : $urandom_range(skew_max, 0);
      if (skew[n] < least) least = skew[n];
    end
    length = 0;
    for (int n = 0; n < 4; n++) begin
      skew[n] -= least;
      if (skew[n] + lane_word[n].size() > length) length = skew[n] + lane_word[n].size();
    end

    // drive
    for (int t = 0; t < length && !abort; t++) begin
      @(negedge clk);
      stop <= '0;
      for (int n = 0; n < 4; n++) begin
        int index;
        index = t - skew[n];
        if (index >= 0 && index < lane_word[n].size()) begin
          data[16*n +: 16] <= lane_word[n][index];
          valid[2*n +: 2]  <= lane_valid[n][index];
          active[n]        <= 1'b1;
          sync[n]          <= index == 0;
        end else begin
          data[16*n +: 16] <= 16'($urandom);
          valid[2*n +: 2]  <= 2'b00;
          active[n]        <= 1'b0;
          sync[n]          <= 1'b0;
        end
      end
    end
    if (close) begin
      @(negedge clk);
      data   <= '0;
      valid  <= '0;
      active <= '0;
      sync   <= '0;
      stop   <= '1;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // ULPS
  // ==========================================================================

  task automatic enter_ulps();
    @(negedge clk);
    stop   <= '0;
    ulps_n <= '0;
  endtask

  // Lanes leave ULPS one by one, so the port leaves it at the first rising lane.
  task automatic exit_ulps();
    for (int n = 0; n < 4; n++) begin
      ulps_n[n] = 1'b1;
      #(3.0);
    end
    #(20.0);
    stop = '1;
  endtask

endmodule
