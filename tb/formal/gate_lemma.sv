// Clock gate cell against an enable

module gate_lemma (
  input  logic       clk,
  input  logic       enable_next,
  input  logic [3:0] data_next
);

  logic       enable;
  logic [3:0] data;
  logic       cell_clock;
  logic       gated_clock;
  logic [3:0] gated;
  logic [3:0] enabled;
  logic       started = 1'b0;

  // Every gate enable and every gated register's input in the partition comes
  // from registers on the core clock, and so do these.
  always_ff @(posedge clk) begin
    enable <= enable_next;
    data <= data_next;
  end

  // the bad change inverts the cell's clock pin
`ifdef INVERTED
  assign cell_clock = !clk;
`else
  assign cell_clock = clk;
`endif

  sg13g2_slgcp_1 u_cell (
    .CLK(cell_clock),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    gated <= data;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      enabled <= data;
    end
  end

  // start with the clock low and both registers as in the cycles that follow
  always @(posedge clk) started <= 1'b1;
`ifdef EARLY
  always @(*) if (!started) assume (!clk && gated == (enable ? data : enabled));
`else
  always @(*) if (!started) assume (!clk && gated == enabled);
`endif

`ifdef EARLY
  // With the clock pin inverted, the register takes its value at the falling
  // edge of the write cycle, the value that the enable loads at the next rising
  // edge, and agrees with it while the clock is high.
  always @(*) if (started && clk) assert (gated == enabled);
  always @(*) if (started && !clk) assert (gated == (enable ? data : enabled));
`else
  always @(*) if (started) assert (gated == enabled);
`endif

endmodule
