// Core shadow of an APB setting

module apb_into_core (clk, pclk, rst_n, presetn, pdin, dout);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input pdin;
  output dout;
  wire setting;
  wire setting_far;

  sg13g2_dfrbp_1 \u_apb.setting  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(presetn),
    .Q(setting)
  );
  sg13g2_buf_4 u_setting_buffer (
    .A(setting),
    .X(setting_far)
  );
  sg13g2_dfrbp_1 \u_core.shadow  (
    .CLK(clk),
    .D(setting_far),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
