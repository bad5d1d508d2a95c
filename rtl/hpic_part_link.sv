// Job link input and credits

module hpic_part_link
  import hpic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // job link pins
  input  logic                    job_valid,
  input  logic                    job_probe,
  input  logic [1:0]              job_lane,
  input  logic [9:0]              job_pos,
  input  logic [2:0]              job_phase,
  input  logic [127:0]            job_chips,
  input  logic [15:0]             job_weight,
  output logic [LANES-1:0]        job_credit,

  // buffer clear in progress
  input  logic                    clear_busy,

  // job queue heads
  output logic [LANES-1:0]        head_valid,
  output logic [LANES-1:0][9:0]   head_pos,
  output logic [LANES-1:0][2:0]   head_phase,
  output logic [LANES-1:0][127:0] head_chips,
  output logic [LANES-1:0][15:0]  head_weight,
  input  logic [LANES-1:0]        take
);

  localparam int JOB_W = 10 + 3 + 128 + 16;

  logic             link_valid;
  logic             link_probe;
  logic [1:0]       link_lane;
  logic             link_clock;
  logic [JOB_W-1:0] link_job;
  logic [1:0]       granted_credits;
  logic             initial_grant;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_probe <= 1'b0;
      link_lane <= 2'd0;
    end else begin
      link_valid <= job_valid && !job_probe;
      link_probe <= job_valid && job_probe;
      link_lane <= job_lane;
    end
  end

  hpic_clock_gate u_link_gate (
    .clk(clk),
    .enable(job_valid),
    .scan_en(scan_en),
    .gclk(link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_job <= {job_pos, job_phase, job_chips, job_weight};
  end

  // queue each lane's jobs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hpic_bank_queue #(
      .DEPTH(2),
      .WIDTH(JOB_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(link_valid && (link_lane == 2'(lane))),
      .push_data(link_job),
      .pop(take[lane]),
      .head_valid(head_valid[lane]),
      .head_data({head_pos[lane], head_phase[lane], head_chips[lane], head_weight[lane]})
    );
  end

  // grant two credits per lane once the buffer is clear
  assign initial_grant = !clear_busy && (granted_credits != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_credits <= 2'd0;
    end else if (initial_grant) begin
      granted_credits <= granted_credits + 2'd1;
    end
  end

  // Return a probe's credit at the queue stage and a job's when its lane takes it.
  // The scheduler probes a lane only while it holds both credits, so a probe
  // never meets a take or the initial grant on the same lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_credit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        job_credit[lane] <= take[lane] || (link_probe && link_lane == 2'(lane)) || initial_grant;
      end
    end
  end

endmodule
