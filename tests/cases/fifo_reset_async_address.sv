// ============================================================================
// fifo_reset_async_address.sv  --  FIFO write address cleared by its port reset
// ============================================================================

// The SRAM select and the write clock gate's enable are cleared on the word
// clock, while the write address is cleared by the port reset itself and
// drives A_ADDR straight, so only the address is at fault.
module fifo_reset_case (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic port_rst_sync;

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_n_in  (port_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_sync)
  );

  cdc_fifo u_fifo (
    .wr_clk       (port_clk),
    .wr_rst_n     (port_rst_sync),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .scan_en      (scan_en),
    .write        (write),
    .data         (data),
    .read_address (read_address),
    .read_data    (read_data)
  );

endmodule

module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [7:0]  write_pointer;
  logic        write_enable;
  logic        clock_enable;
  logic [31:0] write_data;
  logic        read_enable;
  logic        write_clk;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_enable <= write & wr_rst_n;
    clock_enable <= wr_rst_n;
    write_data   <= data;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= 1'b1;
    end
  end

  clock_gate u_write_clock_gate (
    .clk         (wr_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sram_2p_256x32 u_sram (
    .wr_clk    (write_clk),
    .wr_men    (write_enable),
    .wr_wen    (write_enable),
    .wr_addr   (write_pointer),
    .wr_din    (write_data),
    .rd_clk    (rd_clk),
    .rd_men    (read_enable),
    .rd_ren    (read_enable),
    .rd_addr   (read_address),
    .rd_dout   (read_data),
    .bist_clk  (rd_clk),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (32'd0),
    .bist_dout ()
  );

endmodule
