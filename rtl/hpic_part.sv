// Hyacinth-PIC partition

module hpic_part
  import hpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic [SAMPLE_W-1:0]    ant_in_i,
  input  logic [SAMPLE_W-1:0]    ant_in_q,
  input  logic                   ant_in_valid,
  input  logic                   ant_in_sync,
  output logic [SAMPLE_W-1:0]    ant_out_i,
  output logic [SAMPLE_W-1:0]    ant_out_q,
  output logic                   ant_out_valid,
  output logic                   ant_out_sync,

  input  logic                   job_valid,
  input  logic                   job_probe,
  input  logic [1:0]             job_lane,
  input  logic [9:0]             job_pos,
  input  logic [2:0]             job_phase,
  input  logic [127:0]           job_chips,
  input  logic [15:0]            job_weight,
  output logic [LANES-1:0]       job_credit,

  input  logic                   cfg_enable,
  input  logic [3:0]             cfg_scale,
  output logic                   sts_sat,
  output logic                   sts_sync
);

  // job queue heads
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0][9:0]   head_pos;
  logic [LANES-1:0][2:0]   head_phase;
  logic [LANES-1:0][127:0] head_chips;
  logic [LANES-1:0][15:0]  head_weight;
  logic [LANES-1:0]        take;

  // bank queue heads
  logic [LANES-1:0][3:0]       queue_valid;
  logic [LANES-1:0][3:0][7:0]  queue_address;
  logic [LANES-1:0][3:0][31:0] queue_data;
  logic [LANES-1:0][3:0]       queue_pop;

  // bank operations and readout
  logic [3:0]       op_valid;
  logic [3:0]       op_clear;
  logic [3:0]       op_readout;
  logic [3:0][7:0]  op_address;
  logic [3:0][31:0] op_data;
  logic             clear_busy;
  logic [3:0]       read_request;
  logic [7:0]       read_address;
  logic [3:0]       read_valid;
  logic [3:0][31:0] read_data;

  // chains are stitched after synthesis
  assign scan_out = '0;

  hpic_part_link u_link (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_probe(job_probe),
    .job_lane(job_lane),
    .job_pos(job_pos),
    .job_phase(job_phase),
    .job_chips(job_chips),
    .job_weight(job_weight),
    .job_credit(job_credit),
    .clear_busy(clear_busy),
    .head_valid(head_valid),
    .head_pos(head_pos),
    .head_phase(head_phase),
    .head_chips(head_chips),
    .head_weight(head_weight),
    .take(take)
  );

  // Lanes are named one by one for the floorplan. The package sets three.
  hpic_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_ready(head_valid[0]),
    .job_pos(head_pos[0]),
    .job_phase(head_phase[0]),
    .job_chips(head_chips[0]),
    .job_weight(head_weight[0]),
    .take(take[0]),
    .queue_valid(queue_valid[0]),
    .queue_address(queue_address[0]),
    .queue_data(queue_data[0]),
    .queue_pop(queue_pop[0])
  );

  hpic_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_ready(head_valid[1]),
    .job_pos(head_pos[1]),
    .job_phase(head_phase[1]),
    .job_chips(head_chips[1]),
    .job_weight(head_weight[1]),
    .take(take[1]),
    .queue_valid(queue_valid[1]),
    .queue_address(queue_address[1]),
    .queue_data(queue_data[1]),
    .queue_pop(queue_pop[1])
  );

  hpic_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_ready(head_valid[2]),
    .job_pos(head_pos[2]),
    .job_phase(head_phase[2]),
    .job_chips(head_chips[2]),
    .job_weight(head_weight[2]),
    .take(take[2]),
    .queue_valid(queue_valid[2]),
    .queue_address(queue_address[2]),
    .queue_data(queue_data[2]),
    .queue_pop(queue_pop[2])
  );

  hpic_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(queue_valid),
    .lane_address(queue_address),
    .lane_data(queue_data),
    .lane_pop(queue_pop),
    .read_request(read_request),
    .read_address(read_address),
    .op_valid(op_valid),
    .op_clear(op_clear),
    .op_readout(op_readout),
    .op_address(op_address),
    .op_data(op_data),
    .clear_busy(clear_busy)
  );

  hpic_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid[0]),
    .op_clear(op_clear[0]),
    .op_readout(op_readout[0]),
    .op_address(op_address[0]),
    .op_data(op_data[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data[0])
  );

  hpic_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid[1]),
    .op_clear(op_clear[1]),
    .op_readout(op_readout[1]),
    .op_address(op_address[1]),
    .op_data(op_data[1]),
    .read_valid(read_valid[1]),
    .read_data(read_data[1])
  );

  hpic_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid[2]),
    .op_clear(op_clear[2]),
    .op_readout(op_readout[2]),
    .op_address(op_address[2]),
    .op_data(op_data[2]),
    .read_valid(read_valid[2]),
    .read_data(read_data[2])
  );

  hpic_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid[3]),
    .op_clear(op_clear[3]),
    .op_readout(op_readout[3]),
    .op_address(op_address[3]),
    .op_data(op_data[3]),
    .read_valid(read_valid[3]),
    .read_data(read_data[3])
  );

  hpic_readout u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ant_in_i(ant_in_i),
    .ant_in_q(ant_in_q),
    .ant_in_valid(ant_in_valid),
    .ant_in_sync(ant_in_sync),
    .ant_out_i(ant_out_i),
    .ant_out_q(ant_out_q),
    .ant_out_valid(ant_out_valid),
    .ant_out_sync(ant_out_sync),
    .cfg_enable(cfg_enable),
    .cfg_scale(cfg_scale),
    .sts_sat(sts_sat),
    .sts_sync(sts_sync),
    .clear_busy(clear_busy),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data)
  );

endmodule
