// Synchronizer with a gate ahead of its first stage

module logic_before_stage (clk, pclk, rst_n, presetn, pdin, dout);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input pdin;
  output dout;
  wire request;
  wire enable;
  wire qualified;
  wire request_stage;

  sg13g2_dfrbp_1 \u_apb.request  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(presetn),
    .Q(request)
  );
  sg13g2_dfrbp_1 \u_apb.enable  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(presetn),
    .Q(enable)
  );
  sg13g2_and2_1 u_qualify (
    .A(request),
    .B(enable),
    .X(qualified)
  );
  sg13g2_dfrbp_1 \u_request_sync.stage  (
    .CLK(clk),
    .D(qualified),
    .RESET_B(rst_n),
    .Q(request_stage)
  );
  sg13g2_dfrbp_1 \u_request_sync.q  (
    .CLK(clk),
    .D(request_stage),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
