// ============================================================================
// handshake_sync.sv  --  quasi-static bus across clocks by toggle handshake
// ============================================================================

module handshake_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held_data;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;

  // ---- source side --------------------------------------------------------
  // The source starts a new transfer as soon as the last one is acknowledged,
  // so a reset of either side alone is repaired by the next round.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held_data <= RESET_VALUE;
      request   <= 1'b0;
    end else if (request == acknowledge_sync) begin
      held_data <= src_data;
      request   <= !request;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---- destination side ---------------------------------------------------
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data    <= RESET_VALUE;
      acknowledge <= 1'b0;
    end else if (request_sync != acknowledge) begin
      dst_data    <= held_data;
      acknowledge <= request_sync;
    end
  end

endmodule
