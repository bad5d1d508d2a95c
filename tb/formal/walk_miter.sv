// Path table against its walk mutant

module walk_miter
  import hpic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pt_wr_req,
  input  logic             pt_rd_req,
  input  logic [7:0]       pt_addr,
  input  logic [63:0]      pt_wr_data,
  input  logic             pt_commit_req,
  input  logic             swap_allowed,
  input  logic             weight_read,
  input  logic [6:0]       weight_path,
  input  logic             copy_allowed,
  input  logic [1:0][63:0] memory_read_data
);

  localparam int OUTPUT_W = 183;

  logic [OUTPUT_W-1:0] golden;
  logic [OUTPUT_W-1:0] mutant;
  logic                started = 1'b0;

  hpic_path_table g (
    .clk               (clk),
    .rst_n             (rst_n),
    .pt_wr_req         (pt_wr_req),
    .pt_rd_req         (pt_rd_req),
    .pt_addr           (pt_addr),
    .pt_wr_data        (pt_wr_data),
    .pt_ack            (golden[0]),
    .pt_err            (golden[1]),
    .pt_rd_data        (golden[65:2]),
    .pt_commit_req     (pt_commit_req),
    .pt_commit_ack     (golden[66]),
    .pt_commit_err     (golden[67]),
    .pt_busy           (golden[68]),
    .pt_swap_done      (golden[69]),
    .swap_allowed      (swap_allowed),
    .swap              (golden[70]),
    .current           (golden[71]),
    .weight_read       (weight_read),
    .weight_path       (weight_path),
    .copy_allowed      (copy_allowed),
    .build_start       (golden[72]),
    .build_valid       (golden[73]),
    .build_path        (golden[80:74]),
    .build_user        (golden[83:81]),
    .build_delay       (golden[92:84]),
    .build_phase       (golden[95:93]),
    .build_done        (golden[96]),
    .memory_enable     (golden[98:97]),
    .memory_write      (golden[100:99]),
    .memory_read       (golden[102:101]),
    .memory_address    (golden[118:103]),
    .memory_write_data (golden[182:119]),
    .memory_read_data  (memory_read_data)
  );

  hpic_path_table_mutant m (
    .clk               (clk),
    .rst_n             (rst_n),
    .pt_wr_req         (pt_wr_req),
    .pt_rd_req         (pt_rd_req),
    .pt_addr           (pt_addr),
    .pt_wr_data        (pt_wr_data),
    .pt_ack            (mutant[0]),
    .pt_err            (mutant[1]),
    .pt_rd_data        (mutant[65:2]),
    .pt_commit_req     (pt_commit_req),
    .pt_commit_ack     (mutant[66]),
    .pt_commit_err     (mutant[67]),
    .pt_busy           (mutant[68]),
    .pt_swap_done      (mutant[69]),
    .swap_allowed      (swap_allowed),
    .swap              (mutant[70]),
    .current           (mutant[71]),
    .weight_read       (weight_read),
    .weight_path       (weight_path),
    .copy_allowed      (copy_allowed),
    .build_start       (mutant[72]),
    .build_valid       (mutant[73]),
    .build_path        (mutant[80:74]),
    .build_user        (mutant[83:81]),
    .build_delay       (mutant[92:84]),
    .build_phase       (mutant[95:93]),
    .build_done        (mutant[96]),
    .memory_enable     (mutant[98:97]),
    .memory_write      (mutant[100:99]),
    .memory_read       (mutant[102:101]),
    .memory_address    (mutant[118:103]),
    .memory_write_data (mutant[182:119]),
    .memory_read_data  (memory_read_data)
  );

  // start both from the core reset
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n);

  // every output equal in every cycle
  always @(*) if (started) assert (golden == mutant);

  // Strengthen the induction. Both copies hold the same registers, except that the
  // walk may differ in its bit 10, which only the list build reads.
  always @(*) if (started) assert (g.state == m.state && g.follow == m.follow && g.current == m.current);
  always @(*) if (started) assert (g.walk[9:0] == m.walk[9:0]);
  always @(*) if (started) assert (g.read_pending == m.read_pending && g.write_pending == m.write_pending);
  always @(*) if (started) assert (g.host_read_data == m.host_read_data && g.host_memory == m.host_memory);
  always @(*) if (started) assert (g.pt_rd_data == m.pt_rd_data && g.pt_busy == m.pt_busy);
  always @(*) if (started) assert (g.build_read_data == m.build_read_data && g.geometry_loaded == m.geometry_loaded);
  always @(*) if (started) assert (g.geometry_valid == m.geometry_valid && g.geometry_user == m.geometry_user);
  always @(*) if (started) assert (g.geometry_delay == m.geometry_delay && g.geometry_phase == m.geometry_phase);
  always @(*) if (started) assert (g.copy_read_data == m.copy_read_data && g.copy_loaded == m.copy_loaded);
  always @(*) if (started) assert (g.copy_data == m.copy_data);

  // walk against the state: CLEAR 0, BUILD 2, READY 3, COPY 4
  always @(*) if (started && (g.state == 3'd0 || g.state == 3'd2)) assert (g.walk == m.walk);
  always @(*) if (started && g.state == 3'd0) assert (g.walk[10:8] == 3'd0);
  always @(*) if (started && g.state == 3'd2) assert (g.walk == {1'b0, g.follow} + 11'(g.build_read_data) + 11'(g.geometry_loaded));
  always @(*) if (started && g.state == 3'd3) assert (g.walk == 11'h400 && (m.walk == 11'h400 || m.walk == 11'h0));
  always @(*) if (started && g.state == 3'd4) assert (g.walk[8:0] == g.follow[8:0] + 9'(g.copy_read_data) + 9'(g.copy_loaded));

endmodule
