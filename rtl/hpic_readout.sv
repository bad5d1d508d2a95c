// Readout subtractor

module hpic_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // antenna samples
  input  logic [23:0]      ant_in_i,
  input  logic [23:0]      ant_in_q,
  input  logic             ant_in_valid,
  input  logic             ant_in_sync,
  output logic [23:0]      ant_out_i,
  output logic [23:0]      ant_out_q,
  output logic             ant_out_valid,
  output logic             ant_out_sync,

  // settings and status
  input  logic             cfg_enable,
  input  logic [3:0]       cfg_scale,
  output logic             sts_sat,
  output logic             sts_sync,

  // buffer access
  input  logic             clear_busy,
  output logic [3:0]       read_request,
  output logic [7:0]       read_address,
  input  logic [3:0]       read_valid,
  input  logic [3:0][31:0] read_data
);

  logic               input_valid;
  logic               input_sync;
  logic               input_clock;
  logic signed [23:0] input_i;
  logic signed [23:0] input_q;
  logic               enable;
  logic [3:0]         scale;

  logic [9:0]         index;
  logic [9:0]         sample_index;
  logic [9:0]         next_index;
  logic               resync;
  logic [9:0]         suppress_count;
  logic               subtract;

  logic [1:0]         held_bank;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [30:0] scaled_i;
  logic signed [30:0] scaled_q;

  logic signed [31:0] difference_i;
  logic signed [31:0] difference_q;
  logic               saturate_i;
  logic               saturate_q;
  logic [23:0]        clean_i;
  logic [23:0]        clean_q;
  logic               output_clock;

  // register the samples and settings at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sync <= 1'b0;
      enable <= 1'b0;
      scale <= 4'd0;
    end else begin
      input_valid <= ant_in_valid;
      input_sync <= ant_in_valid && ant_in_sync;
      enable <= cfg_enable;
      scale <= cfg_scale;
    end
  end

  hpic_clock_gate u_input_gate (
    .clk(clk),
    .enable(ant_in_valid),
    .scan_en(scan_en),
    .gclk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_i <= ant_in_i;
    input_q <= ant_in_q;
  end

  // number the sample; a slot start is always index 0
  assign sample_index = input_sync ? 10'd0 : index;
  assign next_index = sample_index + 10'd1;
  assign resync = input_sync && (index != 10'd0);
  assign subtract = enable && !clear_busy && !resync && (suppress_count == 10'd0);

  // After a slot start off index 0, pass the next 1,024 samples, this one included,
  // because the words read for them were summed against the old numbering.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 10'd0;
      suppress_count <= 10'd0;
      held_bank <= 2'd0;
      read_request <= 4'd0;
      read_address <= 8'd0;
      sts_sync <= 1'b0;
    end else begin
      sts_sync <= input_valid && resync;
      read_request <= 4'd0;
      if (input_valid) begin
        index <= next_index;
        held_bank <= next_index[1:0];
        read_address <= next_index[9:2];
        if (resync) begin
          suppress_count <= 10'd1023;
        end else if (suppress_count != 10'd0) begin
          suppress_count <= suppress_count - 10'd1;
        end
        // read the next word ahead of its sample, and word 0 too after a resync
        if (!clear_busy) begin
          read_request <= (4'd1 << next_index[1:0]) | {3'd0, resync};
        end
      end
    end
  end

  // hold the word of the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= 16'sd0;
      held_q <= 16'sd0;
    end else if (read_valid[held_bank]) begin
      held_i <= read_data[held_bank][31:16];
      held_q <= read_data[held_bank][15:0];
    end
  end

  // Scale the held word in the cycle after it is read, well before its sample,
  // to keep the shifter out of the path from the input register to the output.
  always_ff @(posedge clk) begin
    scaled_i <= 31'(held_i) <<< scale;
    scaled_q <= 31'(held_q) <<< scale;
  end

  // subtract the scaled word and saturate to 24 bits
  assign difference_i = 32'(input_i) - 32'(scaled_i);
  assign difference_q = 32'(input_q) - 32'(scaled_q);
  assign saturate_i = subtract && (difference_i[31:23] != {9{difference_i[31]}});
  assign saturate_q = subtract && (difference_q[31:23] != {9{difference_q[31]}});

  always_comb begin
    if (!subtract) begin
      clean_i = input_i;
    end else if (saturate_i) begin
      clean_i = difference_i[31] ? 24'h800000 : 24'h7fffff;
    end else begin
      clean_i = difference_i[23:0];
    end
    if (!subtract) begin
      clean_q = input_q;
    end else if (saturate_q) begin
      clean_q = difference_q[31] ? 24'h800000 : 24'h7fffff;
    end else begin
      clean_q = difference_q[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_out_valid <= 1'b0;
      ant_out_sync <= 1'b0;
      sts_sat <= 1'b0;
    end else begin
      ant_out_valid <= input_valid;
      ant_out_sync <= input_sync;
      sts_sat <= input_valid && (saturate_i || saturate_q);
    end
  end

  hpic_clock_gate u_output_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    ant_out_i <= clean_i;
    ant_out_q <= clean_q;
  end

endmodule
