// Frame timing generator

module hpic_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_frame_sync,
  input  logic        fe_ant0_valid,
  output logic        tg_aligned,
  output logic        tg_restart,
  output logic        tg_sample,
  output logic [16:0] tg_sample_index,
  output logic [15:0] tg_chip,
  output logic [7:0]  tg_block,
  output logic        sts_realign
);

  localparam logic [16:0] LAST_SAMPLE = 17'(hpic_pkg::SAMPLES_PER_FRAME - 1);

  logic        valid_q;
  logic        sync_q;
  logic [16:0] sample;
  logic        frame_end;
  logic        restart;

  // register the inputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      valid_q <= fe_ant0_valid;
      sync_q  <= fe_frame_sync;
    end
  end

  // restart on a frame sync off the expected sample 0, or the first one
  assign frame_end = sample == LAST_SAMPLE;
  assign restart   = valid_q & sync_q & (~tg_aligned | ~frame_end);

  // count samples of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (valid_q) begin
      if (sync_q | frame_end) begin
        sample <= '0;
      end else begin
        sample <= sample + 17'd1;
      end
    end
  end

  // raise the flags and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tg_aligned  <= 1'b0;
      tg_restart  <= 1'b0;
      tg_sample   <= 1'b0;
      sts_realign <= 1'b0;
    end else begin
      tg_aligned  <= tg_aligned | (valid_q & sync_q);
      tg_restart  <= restart;
      tg_sample   <= valid_q;
      sts_realign <= restart & tg_aligned;
    end
  end

  assign tg_sample_index = sample;
  assign tg_chip         = sample[16:1];
  assign tg_block        = sample[16:9];

endmodule
