// Lane against its step reset survivor

module lane_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_ready,
  input  logic [9:0]       job_pos,
  input  logic [2:0]       job_phase,
  input  logic [127:0]     job_chips,
  input  logic [15:0]      job_weight,
  input  logic [3:0]       queue_pop
);

  localparam int OUTPUT_W = 1 + 4 + 4 * 8 + 4 * 32;

  logic [OUTPUT_W-1:0] golden;
  logic [OUTPUT_W-1:0] mutant;
  logic                started = 1'b0;

  hpic_lane g (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .job_ready(job_ready), .job_pos(job_pos),
    .job_phase(job_phase), .job_chips(job_chips), .job_weight(job_weight), .take(golden[0]),
    .queue_valid(golden[4:1]), .queue_address(golden[36:5]), .queue_data(golden[164:37]),
    .queue_pop(queue_pop)
  );

  hpic_lane_mutant m (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .job_ready(job_ready), .job_pos(job_pos),
    .job_phase(job_phase), .job_chips(job_chips), .job_weight(job_weight), .take(mutant[0]),
    .queue_valid(mutant[4:1]), .queue_address(mutant[36:5]), .queue_data(mutant[164:37]),
    .queue_pop(queue_pop)
  );

  // start both from a reset that spans a clock edge
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n);

  // every output equal in every cycle
  always @(*) if (started) assert (golden == mutant);

  // Hold every register equal but the step, and the step while the lane is busy.
  // The induction needs these, because the step differs in reachable states. The
  // registers without a reset start equal in both copies, and the step is free.
  logic       core_equal;
  logic [5:0] tap_equal;
  logic [3:0] queue_equal;

  assign core_equal = g.busy == m.busy && (!g.busy || g.step == m.step)
    && g.pos == m.pos && g.chips == m.chips && g.weight == m.weight
    && g.reserved == m.reserved && g.offset == m.offset
    && g.product_valid == m.product_valid && g.sample_valid == m.sample_valid
    && g.weighted_valid == m.weighted_valid
    && g.product_index == m.product_index && g.product_weight == m.product_weight
    && g.sample_index == m.sample_index && g.sample_weight == m.sample_weight
    && g.sample_i == m.sample_i && g.sample_q == m.sample_q
    && g.weighted_index == m.weighted_index
    && g.weighted_ii == m.weighted_ii && g.weighted_qq == m.weighted_qq
    && g.weighted_iq == m.weighted_iq && g.weighted_qi == m.weighted_qi;

  for (genvar k = 0; k < 6; k++) begin : g_tap
    assign tap_equal[k] = g.product_i[k] == m.product_i[k] && g.product_q[k] == m.product_q[k];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign queue_equal[bank] = g.g_queue[bank].u_queue.write_pointer == m.g_queue[bank].u_queue.write_pointer
      && g.g_queue[bank].u_queue.read_pointer == m.g_queue[bank].u_queue.read_pointer
      && g.g_queue[bank].u_queue.count == m.g_queue[bank].u_queue.count
      && g.g_queue[bank].u_queue.g_entry[0].value == m.g_queue[bank].u_queue.g_entry[0].value
      && g.g_queue[bank].u_queue.g_entry[1].value == m.g_queue[bank].u_queue.g_entry[1].value
      && g.g_queue[bank].u_queue.g_entry[2].value == m.g_queue[bank].u_queue.g_entry[2].value;
  end

  always @(*) if (!started) assume (core_equal && tap_equal == '1 && queue_equal == '1);
  always @(*) if (started) assert (core_equal);
  always @(*) if (started) assert (tap_equal == '1);
  always @(*) if (started) assert (queue_equal == '1);

endmodule
