// Flop of a cell that the library lacks

module unknown_cell (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  sg13g2_dfrbp_4 \u_core.count  (
    .CLK(clk),
    .D(din),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
