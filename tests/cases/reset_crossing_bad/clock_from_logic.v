// Flop on a clock gated by a NAND

module clock_from_logic (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire gated;

  sg13g2_nand2_1 u_clock_gate (
    .A(clk),
    .B(din),
    .Y(gated)
  );
  sg13g2_dfrbp_1 \u_core.count  (
    .CLK(gated),
    .D(din),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
