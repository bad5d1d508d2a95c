// Bank arbiter against its grant survivors

module arbiter_miter
  import hpic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_valid,
  input  logic         job_probe,
  input  logic [1:0]   job_lane,
  input  logic [9:0]   job_pos,
  input  logic [2:0]   job_phase,
  input  logic [127:0] job_chips,
  input  logic [15:0]  job_weight,
  input  logic [3:0]   read_request,
  input  logic [7:0]   read_address
);

  logic                        started = 1'b0;
  logic [LANES-1:0]            job_credit;
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0][9:0]       head_pos;
  logic [LANES-1:0][2:0]       head_phase;
  logic [LANES-1:0][127:0]     head_chips;
  logic [LANES-1:0][15:0]      head_weight;
  logic [LANES-1:0]            take;
  logic [LANES-1:0][3:0]       queue_valid;
  logic [LANES-1:0][3:0][7:0]  queue_address;
  logic [LANES-1:0][3:0][31:0] queue_data;
  logic [LANES-1:0][2:0]       credit;

  // arbiter outputs of each copy
  logic [1:0][LANES-1:0][3:0]  pop;
  logic [1:0][3:0]             op_valid;
  logic [1:0][3:0]             op_clear;
  logic [1:0][3:0]             op_readout;
  logic [1:0][3:0][7:0]        op_address;
  logic [1:0][3:0][31:0]       op_data;
  logic [1:0]                  clear_busy;
  logic                        outputs_equal;

  // One link and three lanes serve both arbiters, and the RTL arbiter's pops
  // drive the lanes. Equal arbiter outputs in every cycle then give equal
  // partitions, because the rest of the partition is the same in both.
  hpic_part_link u_link (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .job_valid(job_valid), .job_probe(job_probe),
    .job_lane(job_lane), .job_pos(job_pos), .job_phase(job_phase), .job_chips(job_chips),
    .job_weight(job_weight), .job_credit(job_credit), .clear_busy(clear_busy[0]),
    .head_valid(head_valid), .head_pos(head_pos), .head_phase(head_phase),
    .head_chips(head_chips), .head_weight(head_weight), .take(take)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hpic_lane u_lane (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .job_ready(head_valid[lane]),
      .job_pos(head_pos[lane]), .job_phase(head_phase[lane]), .job_chips(head_chips[lane]),
      .job_weight(head_weight[lane]), .take(take[lane]), .queue_valid(queue_valid[lane]),
      .queue_address(queue_address[lane]), .queue_data(queue_data[lane]), .queue_pop(pop[0][lane])
    );
  end

  hpic_bank_arbiter g (
    .clk(clk), .rst_n(rst_n), .lane_valid(queue_valid), .lane_address(queue_address),
    .lane_data(queue_data), .lane_pop(pop[0]), .read_request(read_request),
    .read_address(read_address), .op_valid(op_valid[0]), .op_clear(op_clear[0]),
    .op_readout(op_readout[0]), .op_address(op_address[0]), .op_data(op_data[0]),
    .clear_busy(clear_busy[0])
  );

  hpic_bank_arbiter_mutant m (
    .clk(clk), .rst_n(rst_n), .lane_valid(queue_valid), .lane_address(queue_address),
    .lane_data(queue_data), .lane_pop(pop[1]), .read_request(read_request),
    .read_address(read_address), .op_valid(op_valid[1]), .op_clear(op_clear[1]),
    .op_readout(op_readout[1]), .op_address(op_address[1]), .op_data(op_data[1]),
    .clear_busy(clear_busy[1])
  );

  assign outputs_equal = pop[0] == pop[1] && op_valid[0] == op_valid[1] && op_clear[0] == op_clear[1]
    && op_readout[0] == op_readout[1] && op_address[0] == op_address[1] && op_data[0] == op_data[1]
    && clear_busy[0] == clear_busy[1];

  // start from the core reset, with the registers that have no reset equal
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n && outputs_equal);

  // Count the scheduler's credits per lane. A job or probe goes to lane l only
  // while the scheduler holds a credit for l (Credits and jobs between the
  // scheduler and a partition).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit[lane] + 3'(job_credit[lane]) - 3'(job_valid && job_lane == 2'(lane));
      end
    end
  end

`ifndef FREE_JOBS
  always @(*) if (job_valid) assume (job_lane < 2'(LANES) && credit[job_lane] != 3'd0);
`endif

`ifdef ZERO_DATA
  // A search for a trace can leave the data out, since no grant depends on it.
  always @(*) assume (job_chips == '0 && job_weight == '0 && job_phase == '0);
`endif

  // every arbiter output and register equal in every cycle
  always @(*) if (started) assert (outputs_equal);
  always @(*) if (started) assert (g.clear_address == m.clear_address && g.last_lane == m.last_lane);

`ifdef CLEAR_INVARIANTS
  // Nothing is in flight during the clear: no credit, no job, no lane output.
  // The induction needs these.
  always @(*) if (started && clear_busy[0]) begin
    assert (credit == '0 && job_credit == '0 && u_link.granted_credits == 2'd0);
    assert (!u_link.link_valid && !u_link.link_probe);
    assert (u_link.g_lane[0].u_queue.count == '0 && u_link.g_lane[1].u_queue.count == '0);
    assert (u_link.g_lane[2].u_queue.count == '0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    always @(*) if (started && clear_busy[0]) begin
      assert (!g_lane[lane].u_lane.busy && g_lane[lane].u_lane.reserved == '0);
      assert (!g_lane[lane].u_lane.product_valid && !g_lane[lane].u_lane.sample_valid);
      assert (!g_lane[lane].u_lane.weighted_valid);
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      always @(*) if (started && clear_busy[0]) assert (g_lane[lane].u_lane.g_queue[bank].u_queue.count == '0);
    end
  end
`endif

endmodule
