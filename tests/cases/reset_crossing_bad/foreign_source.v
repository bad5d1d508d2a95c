// APB flag cleared by the core reset, read by an unreset core flop

module foreign_source (clk, pclk, rst_n, pdin, din, dout);
  input clk;
  input pclk;
  input rst_n;
  input pdin;
  input din;
  output dout;
  wire one;
  wire flag;
  wire capture_next;

  sg13g2_tiehi u_one (
    .L_HI(one)
  );
  sg13g2_dfrbp_1 \u_apb.flag  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(rst_n),
    .Q(flag)
  );
  sg13g2_and2_1 u_capture_mix (
    .A(flag),
    .B(din),
    .X(capture_next)
  );
  sg13g2_dfrbp_1 \u_core.capture  (
    .CLK(clk),
    .D(capture_next),
    .RESET_B(one),
    .Q(dout)
  );
endmodule
