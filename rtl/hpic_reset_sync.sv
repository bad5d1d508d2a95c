// Reset synchronizer

module hpic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic released;

  // assert at once, release on the second edge
  hpic_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // hold inactive for scan shift
  assign rst_n_sync = released | scan_mode;

endmodule
