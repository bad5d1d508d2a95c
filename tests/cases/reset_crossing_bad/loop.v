// Cross-coupled gates ahead of a flop

module loop (clk, rst_n, set_n, clear_n, dout);
  input clk;
  input rst_n;
  input set_n;
  input clear_n;
  output dout;
  wire upper;
  wire lower;

  sg13g2_nand2_1 u_upper (
    .A(set_n),
    .B(lower),
    .Y(upper)
  );
  sg13g2_nand2_1 u_lower (
    .A(clear_n),
    .B(upper),
    .Y(lower)
  );
  sg13g2_dfrbp_1 \u_core.held  (
    .CLK(clk),
    .D(upper),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
