// Flop connected by position

module positional (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  sg13g2_dfrbp_1 \u_core.count  (dout, clk, din, rst_n);
endmodule
