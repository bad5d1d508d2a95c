// Synchronizer first stage with two loads

module stage_fanout (clk, pclk, rst_n, presetn, pdin, dout, dout_early);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input pdin;
  output dout;
  output dout_early;
  wire request;
  wire request_stage;

  sg13g2_dfrbp_1 \u_apb.request  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(presetn),
    .Q(request)
  );
  sg13g2_dfrbp_1 \u_request_sync.stage  (
    .CLK(clk),
    .D(request),
    .RESET_B(rst_n),
    .Q(request_stage)
  );
  sg13g2_dfrbp_1 \u_request_sync.q  (
    .CLK(clk),
    .D(request_stage),
    .RESET_B(rst_n),
    .Q(dout)
  );
  sg13g2_dfrbp_1 \u_core.early  (
    .CLK(clk),
    .D(request_stage),
    .RESET_B(rst_n),
    .Q(dout_early)
  );
endmodule
