// Metal revision ties

module hpic_metal_revision #(
  parameter int unsigned WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  logic [WIDTH-1:0] low;
  logic [WIDTH-1:0] high;

  // Keep both ties of every bit. The one that drives nothing is there so that a
  // metal-only change can move the bit to it.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    (* keep *)
    sg13g2_tielo u_tie_low (
      .L_LO(low[index])
    );

    (* keep *)
    sg13g2_tiehi u_tie_high (
      .L_HI(high[index])
    );

    assign revision[index] = VALUE[index] ? high[index] : low[index];
  end

endmodule
