// APB status from a core counter

module core_into_apb (clk, pclk, rst_n, presetn, din, pdout);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input din;
  output pdout;
  wire count;
  wire status_next;

  sg13g2_dfrbp_1 \u_core.count$_DFF_PN0_  (
    .CLK(clk),
    .D(din),
    .RESET_B(rst_n),
    .Q(count)
  );
  sg13g2_and2_1 u_status_mix (
    .A(count),
    .B(din),
    .X(status_next)
  );
  sg13g2_dfrbp_1 \u_apb.status$_DFF_PN0_  (
    .CLK(pclk),
    .D(status_next),
    .RESET_B(presetn),
    .Q(pdout)
  );
endmodule
