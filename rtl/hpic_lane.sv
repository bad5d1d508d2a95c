// Interpolator lane

module hpic_lane
  import hpic_coeff_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // job queue head
  input  logic              job_ready,
  input  logic [9:0]        job_pos,
  input  logic [2:0]        job_phase,
  input  logic [127:0]      job_chips,
  input  logic [15:0]       job_weight,
  output logic              take,

  // bank queue heads
  output logic [3:0]        queue_valid,
  output logic [3:0][7:0]   queue_address,
  output logic [3:0][31:0]  queue_data,
  input  logic [3:0]        queue_pop
);

  localparam int RESERVE_W = $clog2(QUEUE_DEPTH + 1);

  // job register
  logic              busy;
  logic [1:0]        step;
  logic              job_clock;
  logic [9:0]        pos;
  logic [127:0]      chips;
  logic [15:0]       weight;

  // bank space held by taken jobs
  logic [3:0][RESERVE_W-1:0] reserved;
  logic              room;

  // tap select
  logic [4:0]        offset;
  logic [1:0]        window_start;
  logic [2:0]        fraction;
  logic signed [7:0] tap_i [TAPS];
  logic signed [7:0] tap_q [TAPS];
  logic signed [COEFF_W-1:0] tap_coeff [TAPS];

  // filter products
  logic               product_valid;
  logic               product_clock;
  logic [9:0]         product_index;
  logic [15:0]        product_weight;
  logic signed [15:0] product_i [TAPS];
  logic signed [15:0] product_q [TAPS];

  // interpolated sample
  logic               sample_valid;
  logic               sample_clock;
  logic [9:0]         sample_index;
  logic [15:0]        sample_weight;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [8:0]  sample_i;
  logic signed [8:0]  sample_q;

  // weighted sample
  logic               weighted_valid;
  logic               weighted_clock;
  logic [9:0]         weighted_index;
  logic signed [15:0] weighted_ii;
  logic signed [15:0] weighted_qq;
  logic signed [15:0] weighted_iq;
  logic signed [15:0] weighted_qi;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic signed [14:0] update_i;
  logic signed [14:0] update_q;
  logic [3:0]         push;

  // take a job only when every bank queue has a place for its output
  always_comb begin
    room = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (reserved[bank] == RESERVE_W'(QUEUE_DEPTH)) begin
        room = 1'b0;
      end
    end
  end

  assign take = job_ready && room && (!busy || step == 2'd3);

  // count the four outputs of the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 2'd0;
    end else if (take) begin
      busy <= 1'b1;
      step <= 2'd0;
    end else if (busy) begin
      busy <= (step != 2'd3);
      step <= step + 2'd1;
    end
  end

  // hold space from the take until the arbiter pops the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        reserved[bank] <= reserved[bank] + RESERVE_W'(take) - RESERVE_W'(queue_pop[bank]);
      end
    end
  end

  hpic_clock_gate u_job_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    pos <= job_pos;
    chips <= job_chips;
    weight <= job_weight;
  end

  // Locate each output between the chips one cycle ahead: offset = 4*step - phase + 8
  // gives the first window chip of the six taps in its upper bits and the filter
  // phase below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 5'd0;
    end else if (take) begin
      offset <= 5'd8 - {2'b00, job_phase};
    end else if (busy) begin
      offset <= offset + 5'd4;
    end
  end

  assign window_start = offset[4:3];
  assign fraction = offset[2:0];

  // select six chips and their coefficients
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      case (window_start)
        2'd0: begin
          tap_i[k] = chips[16*k+8 +: 8];
          tap_q[k] = chips[16*k +: 8];
        end
        2'd1: begin
          tap_i[k] = chips[16*(k+1)+8 +: 8];
          tap_q[k] = chips[16*(k+1) +: 8];
        end
        default: begin
          tap_i[k] = chips[16*(k+2)+8 +: 8];
          tap_q[k] = chips[16*(k+2) +: 8];
        end
      endcase
      tap_coeff[k] = COEFF[fraction][k];
    end
  end

  // multiply the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sample_valid <= 1'b0;
      weighted_valid <= 1'b0;
    end else begin
      product_valid <= busy;
      sample_valid <= product_valid;
      weighted_valid <= sample_valid;
    end
  end

  hpic_clock_gate u_product_gate (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_index <= pos + 10'(step);
    product_weight <= weight;
    for (int k = 0; k < TAPS; k++) begin
      product_i[k] <= 16'(tap_i[k] * tap_coeff[k]);
      product_q[k] <= 16'(tap_q[k] * tap_coeff[k]);
    end
  end

  // sum the taps and round by 2**8
  always_comb begin
    sum_i = 17'sd128;
    sum_q = 17'sd128;
    for (int k = 0; k < TAPS; k++) begin
      sum_i = sum_i + 17'(product_i[k]);
      sum_q = sum_q + 17'(product_q[k]);
    end
  end

  hpic_clock_gate u_sample_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gclk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_index <= product_index;
    sample_weight <= product_weight;
    sample_i <= sum_i[16:8];
    sample_q <= sum_q[16:8];
  end

  // multiply by the complex weight
  hpic_clock_gate u_weighted_gate (
    .clk(clk),
    .enable(sample_valid),
    .scan_en(scan_en),
    .gclk(weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_index <= sample_index;
    weighted_ii <= 16'(sample_i * $signed(sample_weight[15:8]));
    weighted_qq <= 16'(sample_q * $signed(sample_weight[7:0]));
    weighted_iq <= 16'(sample_i * $signed(sample_weight[7:0]));
    weighted_qi <= 16'(sample_q * $signed(sample_weight[15:8]));
  end

  // Round by 2**2. The interpolated sample stays within +-234, so the update stays
  // within +-14976 and the 16-bit saturation of the output never acts.
  assign rotated_i = 17'(weighted_ii) - 17'(weighted_qq) + 17'sd2;
  assign rotated_q = 17'(weighted_iq) + 17'(weighted_qi) + 17'sd2;
  assign update_i = rotated_i[16:2];
  assign update_q = rotated_q[16:2];

  // write into the queue of the output's bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    assign push[bank] = weighted_valid && (weighted_index[1:0] == 2'(bank));

    hpic_bank_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(40)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[bank]),
      .push_data({weighted_index[9:2], {update_i[14], update_i}, {update_q[14], update_q}}),
      .pop(queue_pop[bank]),
      .head_valid(queue_valid[bank]),
      .head_data({queue_address[bank], queue_data[bank]})
    );
  end

endmodule
