// Core reset port sampled by pclk

module reset_as_data (pclk, rst_n, presetn, pdin, pdout);
  input pclk;
  input rst_n;
  input presetn;
  input pdin;
  output pdout;
  wire seen_next;

  sg13g2_nand2_1 u_seen_mix (
    .A(rst_n),
    .B(pdin),
    .Y(seen_next)
  );
  sg13g2_dfrbp_1 \u_apb.seen  (
    .CLK(pclk),
    .D(seen_next),
    .RESET_B(presetn),
    .Q(pdout)
  );
endmodule
