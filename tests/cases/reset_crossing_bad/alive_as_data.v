// Core reset state read as APB data

module alive_as_data (clk, pclk, rst_n, presetn, scan_mode, pdin, pdout);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_mode;
  input pdin;
  output pdout;
  wire one;
  wire core_first;
  wire core_released;
  wire core_rst_n;
  wire alive_first;
  wire alive_released;
  wire core_alive;
  wire ready_next;

  // core reset synchronizer
  sg13g2_tiehi u_one (
    .L_HI(one)
  );
  sg13g2_dfrbp_1 \u_core_reset_sync.stage  (
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n),
    .Q(core_first)
  );
  sg13g2_dfrbp_1 \u_core_reset_sync.q  (
    .CLK(clk),
    .D(core_first),
    .RESET_B(rst_n),
    .Q(core_released)
  );
  sg13g2_or2_1 u_core_scan (
    .A(core_released),
    .B(scan_mode),
    .X(core_rst_n)
  );

  // the core reset carried onto pclk
  sg13g2_dfrbp_1 \u_core_alive_sync.stage  (
    .CLK(pclk),
    .D(one),
    .RESET_B(core_rst_n),
    .Q(alive_first)
  );
  sg13g2_dfrbp_1 \u_core_alive_sync.q  (
    .CLK(pclk),
    .D(alive_first),
    .RESET_B(core_rst_n),
    .Q(alive_released)
  );
  sg13g2_or2_1 u_alive_scan (
    .A(alive_released),
    .B(scan_mode),
    .X(core_alive)
  );

  // APB ready waits for the core
  sg13g2_and2_1 u_ready_mix (
    .A(core_alive),
    .B(pdin),
    .X(ready_next)
  );
  sg13g2_dfrbp_1 \u_apb.ready  (
    .CLK(pclk),
    .D(ready_next),
    .RESET_B(presetn),
    .Q(pdout)
  );
endmodule
