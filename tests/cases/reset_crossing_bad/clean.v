// Two domains with their synchronizers

module clean (clk, pclk, rst_n, presetn, scan_mode, scan_en, scan_in, din, pdin, dout, pdout, pstate);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_mode;
  input scan_en;
  input scan_in;
  input din;
  input pdin;
  output dout;
  output pdout;
  output pstate;
  wire core_state_n;
  wire state_first;
  wire one;
  wire core_first;
  wire core_released;
  wire core_rst_n;
  wire apb_first;
  wire apb_released;
  wire apb_rst_n;
  wire either_rst_n;
  wire clk_buffered;
  wire clk_gated;
  wire pclk_n;
  wire pclk_buffered;
  wire enable;
  wire count;
  wire count_n;
  wire count_next;
  wire count_far;
  wire count_stage;
  wire count_seen;
  wire apb_next;
  wire scan_from_core;
  wire request;
  wire request_stage;
  wire request_seen;
  wire core_next;
  wire mixed;
  wire mixed_next;
  wire word;
  wire [63:0] mem_data;

  // reset synchronizers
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
  sg13g2_dfrbp_1 \u_apb_reset_sync.stage  (
    .CLK(pclk),
    .D(one),
    .RESET_B(presetn),
    .Q(apb_first)
  );
  sg13g2_dfrbp_1 \u_apb_reset_sync.q  (
    .CLK(pclk),
    .D(apb_first),
    .RESET_B(presetn),
    .Q(apb_released)
  );
  sg13g2_or2_1 u_apb_scan (
    .A(apb_released),
    .B(scan_mode),
    .X(apb_rst_n)
  );

  // clock trees
  sg13g2_buf_2 u_clk_buffer (
    .A(clk),
    .X(clk_buffered)
  );
  sg13g2_lgcp_1 u_clk_gate (
    .CLK(clk_buffered),
    .GATE(enable),
    .GCLK(clk_gated)
  );
  sg13g2_inv_1 u_pclk_invert (
    .A(pclk),
    .Y(pclk_n)
  );
  sg13g2_inv_2 u_pclk_restore (
    .A(pclk_n),
    .Y(pclk_buffered)
  );

  // core counter on the gated clock
  sg13g2_dfrbp_1 \u_core.enable$_DFF_PN0_  (
    .CLK(clk_buffered),
    .D(din),
    .RESET_B(core_rst_n),
    .Q(enable)
  );
  sg13g2_dfrbp_1 \u_core.count$_DFF_PN0_  (
    .CLK(clk_gated),
    .D(count_next),
    .RESET_B(core_rst_n),
    .Q(count),
    .Q_N(count_n)
  );
  sg13g2_dlygate4sd1_1 u_count_delay (
    .A(count_n),
    .X(count_next)
  );

  // core to APB through a synchronizer
  sg13g2_buf_1 u_count_buffer (
    .A(count),
    .X(count_far)
  );
  sg13g2_dfrbp_1 \u_count_sync.stage  (
    .CLK(pclk_buffered),
    .D(count_far),
    .RESET_B(apb_rst_n),
    .Q(count_stage)
  );
  sg13g2_dfrbp_1 \u_count_sync.q  (
    .CLK(pclk_buffered),
    .D(count_stage),
    .RESET_B(apb_rst_n),
    .Q(count_seen)
  );
  sg13g2_xor2_1 u_apb_mix (
    .A(count_seen),
    .B(pdin),
    .X(apb_next)
  );
  sg13g2_buf_1 u_scan_buffer (
    .A(count),
    .X(scan_from_core)
  );
  sg13g2_sdfrbp_1 \u_apb.status  (
    .CLK(pclk_buffered),
    .D(apb_next),
    .RESET_B(apb_rst_n),
    .SCD(scan_from_core),
    .SCE(scan_en),
    .Q(pdout)
  );

  // APB to core through a synchronizer on the scan chain
  sg13g2_dfrbp_1 \u_apb.request  (
    .CLK(pclk_buffered),
    .D(pdin),
    .RESET_B(apb_rst_n),
    .Q(request)
  );
  sg13g2_sdfrbp_1 \u_request_sync.stage  (
    .CLK(clk_buffered),
    .D(request),
    .RESET_B(core_rst_n),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(request_stage)
  );
  sg13g2_sdfrbp_1 \u_request_sync.q  (
    .CLK(clk_buffered),
    .D(request_stage),
    .RESET_B(core_rst_n),
    .SCD(request_stage),
    .SCE(scan_en),
    .Q(request_seen)
  );
  sg13g2_and2_1 u_core_mix (
    .A(request_seen),
    .B(enable),
    .X(core_next)
  );
  sg13g2_dfrbp_1 \u_core.answer  (
    .CLK(clk_buffered),
    .D(core_next),
    .RESET_B(core_rst_n),
    .Q(dout)
  );

  // a flop cleared by either reset may read both domains
  sg13g2_and2_1 u_either (
    .A(core_rst_n),
    .B(apb_rst_n),
    .X(either_rst_n)
  );
  sg13g2_xor2_1 u_mixed (
    .A(count),
    .B(request),
    .X(mixed_next)
  );
  sg13g2_dfrbp_1 \u_crossing.mixed  (
    .CLK(pclk_buffered),
    .D(mixed_next),
    .RESET_B(either_rst_n),
    .Q(mixed)
  );

  // memory on the core clock
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk_buffered),
    .A_MEN(enable),
    .A_ADDR({ 7'b0, count }),
    .A_DIN(64'h0),
    .A_DOUT(mem_data)
  );
  sg13g2_dfrbp_1 \u_core.word  (
    .CLK(clk_buffered),
    .D(mem_data[0]),
    .RESET_B(core_rst_n),
    .Q(word)
  );
  // core state into pclk, through the scan gate and an inverter
  sg13g2_inv_1 u_core_state_inv (
    .A(core_rst_n),
    .Y(core_state_n)
  );
  sg13g2_dfrbp_1 \u_core_state_sync.stage  (
    .CLK(pclk),
    .D(core_state_n),
    .RESET_B(one),
    .Q(state_first)
  );
  sg13g2_dfrbp_1 \u_core_state_sync.q  (
    .CLK(pclk),
    .D(state_first),
    .RESET_B(one),
    .Q(pstate)
  );

endmodule
