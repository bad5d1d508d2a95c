// Tie-high cell model

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule
