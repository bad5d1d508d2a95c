// Request and acknowledge crossing

module hpic_cdc_handshake #(
  parameter int SRC_STAGES = 2,
  parameter int DST_STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_clear,
  input  logic src_start,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_clear,
  output logic dst_pending,
  input  logic dst_ack
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // toggle the request
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_clear) begin
      request <= 1'b0;
    end else if (src_start) begin
      request <= ~request;
    end
  end

  hpic_sync #(
    .STAGES(DST_STAGES)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // toggle the acknowledge
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_clear) begin
      acknowledge <= 1'b0;
    end else if (dst_ack) begin
      acknowledge <= ~acknowledge;
    end
  end

  hpic_sync #(
    .STAGES(SRC_STAGES)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign dst_pending = request_seen ^ acknowledge;
  assign src_busy = request ^ acknowledge_seen;

endmodule
