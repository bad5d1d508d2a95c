// Flop clocked by a data input

module clock_from_data (clk, rst_n, din, strobe, dout);
  input clk;
  input rst_n;
  input din;
  input strobe;
  output dout;
  wire strobe_buffered;

  sg13g2_buf_1 u_strobe_buffer (
    .A(strobe),
    .X(strobe_buffered)
  );
  sg13g2_dfrbp_1 \u_core.count  (
    .CLK(strobe_buffered),
    .D(din),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
