// Core memory addressed from an APB register

module memory_input (clk, pclk, rst_n, presetn, pdin, dout);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input pdin;
  output dout;
  wire address;
  wire [63:0] mem_data;

  sg13g2_dfrbp_1 \u_apb.address  (
    .CLK(pclk),
    .D(pdin),
    .RESET_B(presetn),
    .Q(address)
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(1'b1),
    .A_ADDR({ 7'b0, address }),
    .A_DOUT(mem_data)
  );
  sg13g2_dfrbp_1 \u_core.word  (
    .CLK(clk),
    .D(mem_data[0]),
    .RESET_B(rst_n),
    .Q(dout)
  );
endmodule
