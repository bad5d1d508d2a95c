// Job credits and probe

module hpic_credit
  import hpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NPART*LANES-1:0] job_credit,
  input  logic                   idle,
  input  logic                   issue,
  output logic                   lane_ready,
  output logic [1:0]             issue_lane,
  output logic                   probe_launch,
  output logic [1:0]             probe_lane,
  output logic [NPART*8-1:0]     sts_rtt
);

  localparam int PROBE_GAP = 1023;

  logic [NPART*LANES-1:0] credit_q;
  logic [1:0]             count [NPART][LANES];
  logic [LANES-1:0]       lane_open;
  logic [LANES-1:0]       lane_full;
  logic [1:0]             last_lane;
  logic [9:0]             probe_timer;
  logic [1:0]             probe_pointer;
  logic [1:0]             measure_lane;
  logic [NPART-1:0]       measuring;
  logic [7:0]             rtt_timer [NPART];
  logic [7:0]             rtt [NPART];

  // Register the returned credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= job_credit;
    end
  end

  // Find lanes with a credit in every partition
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = 1'b1;
      lane_full[l] = 1'b1;
      for (int k = 0; k < NPART; k++) begin
        if (count[k][l] == 2'd0) begin
          lane_open[l] = 1'b0;
        end
        if (count[k][l] != 2'd2) begin
          lane_full[l] = 1'b0;
        end
      end
    end
  end

  // Pick the next open lane after the last one used
  always_comb begin
    logic [1:0] candidate;
    lane_ready = 1'b0;
    issue_lane = '0;
    for (int i = LANES; i >= 1; i--) begin
      candidate = 2'((int'(last_lane) + i) % LANES);
      if (lane_open[candidate]) begin
        lane_ready = 1'b1;
        issue_lane = candidate;
      end
    end
  end

  // Probe on the pointed lane when it holds every credit
  assign probe_launch = idle && probe_timer == 10'(PROBE_GAP) && lane_full[probe_pointer];
  assign probe_lane = probe_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'(LANES - 1);
      probe_timer <= '0;
      probe_pointer <= '0;
    end else begin
      if (issue) begin
        last_lane <= issue_lane;
      end
      if (probe_launch) begin
        probe_timer <= '0;
        probe_pointer <= probe_pointer == 2'(LANES - 1) ? 2'd0 : probe_pointer + 2'd1;
      end else if (probe_timer != 10'(PROBE_GAP)) begin
        probe_timer <= probe_timer + 10'd1;
      end
    end
  end

  // Count credits per partition and lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NPART; k++) begin
        for (int l = 0; l < LANES; l++) begin
          count[k][l] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < NPART; k++) begin
        for (int l = 0; l < LANES; l++) begin
          count[k][l] <= count[k][l]
                         + 2'(credit_q[k*LANES+l])
                         - 2'(issue && issue_lane == 2'(l))
                         - 2'(probe_launch && probe_pointer == 2'(l));
        end
      end
    end
  end

  // Time the probe per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_lane <= '0;
      measuring <= '0;
      for (int k = 0; k < NPART; k++) begin
        rtt_timer[k] <= '0;
        rtt[k] <= '0;
      end
    end else begin
      if (probe_launch) begin
        measure_lane <= probe_pointer;
      end
      for (int k = 0; k < NPART; k++) begin
        // Start at 2 to count the credit counter and the job register
        // that follow the credit register.
        if (probe_launch) begin
          measuring[k] <= 1'b1;
          rtt_timer[k] <= 8'd2;
        end else if (measuring[k]) begin
          if (credit_q[k*LANES+int'(measure_lane)]) begin
            measuring[k] <= 1'b0;
            rtt[k] <= rtt_timer[k];
          end else if (rtt_timer[k] != 8'hff) begin
            rtt_timer[k] <= rtt_timer[k] + 8'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NPART; k++) begin
      sts_rtt[k*8 +: 8] = rtt[k];
    end
  end

endmodule
