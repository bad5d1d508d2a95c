// Flop cleared by a data input

module reset_from_data (clk, rst_n, din, clear_n, dout);
  input clk;
  input rst_n;
  input din;
  input clear_n;
  output dout;
  wire clear_both;

  sg13g2_and2_1 u_clear_mix (
    .A(rst_n),
    .B(clear_n),
    .X(clear_both)
  );
  sg13g2_dfrbp_1 \u_core.count  (
    .CLK(clk),
    .D(din),
    .RESET_B(clear_both),
    .Q(dout)
  );
endmodule
