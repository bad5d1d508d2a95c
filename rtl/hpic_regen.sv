// Chip regenerator and chip memories

module hpic_regen (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      tg_restart,
  input  logic [31:0]                               dec_data,
  input  logic                                      dec_valid,
  output logic                                      dec_ready,
  input  hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0] user_cfg,
  input  logic                                      regen_go,
  output logic                                      regen_ready,
  input  logic                                      chip_rd_en,
  input  logic                                      chip_rd_mem,
  input  logic [8:0]                                chip_rd_addr,
  output logic [63:0]                               chip_rd_data,
  output logic                                      sts_late_user,
  output logic                                      sts_late_word,
  output logic                                      sts_early_word
);

  localparam int USERS = hpic_pkg::USERS;
  localparam logic [7:0] LAST_BLOCK = 8'(hpic_pkg::BLOCKS_PER_FRAME - 1);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    BLOCK
  } mode_t;

  // word position
  mode_t               mode;
  logic [8:0]          count;
  logic [7:0]          block;
  logic [USERS-1:0]    active;
  logic                advance;
  logic                go;
  logic [2:0]          user;
  logic                running;
  logic                clearing;
  logic                writing;
  logic                start;
  logic                count_end;
  hpic_pkg::user_cfg_t settings;
  logic                frame_start;
  logic                now_active;
  logic                consume;
  logic                bits_valid;
  hpic_pkg::dec_bits_t bits;

  // settings stage
  logic                stage1_valid;
  logic                stage1_last;
  logic                stage1_both;
  logic                stage1_mem;
  logic [8:0]          stage1_addr;
  logic                stage1_reload;
  logic                stage1_emit;
  hpic_pkg::dec_bits_t stage1_bits;
  logic [23:0]         stage1_code;
  logic [5:0]          stage1_beta_c;
  logic [5:0]          stage1_beta_hs;
  logic [7:0]          stage1_hs_code;
  logic                stage1_hs_q;
  logic                stage1_start;
  logic signed [7:0]   dpcch_value;
  logic signed [7:0]   dpcch_negated;
  logic signed [7:0]   hs_value;
  logic signed [7:0]   hs_negated;

  // amplitude and code stage
  logic                stage2_valid;
  logic                stage2_last;
  logic                stage2_both;
  logic                stage2_mem;
  logic [8:0]          stage2_addr;
  logic signed [7:0]   stage2_plus;
  logic signed [7:0]   stage2_plus_negated;
  logic signed [7:0]   stage2_minus;
  logic signed [7:0]   stage2_minus_negated;
  logic                stage2_hs_q;
  logic [7:0]          stage2_hs_code;
  logic [3:0]          c1;
  logic [3:0]          c2;
  logic [5:0]          word_reversed;
  logic                ovsf_base;
  logic [63:0]         chips;

  // write stage and hold
  logic                stage3_valid;
  logic                stage3_last;
  logic                stage3_both;
  logic                stage3_mem;
  logic [8:0]          stage3_addr;
  logic [63:0]         stage3_data;
  logic                hold_valid;
  logic                hold_last;
  logic                hold_both;
  logic                hold_mem;
  logic [8:0]          hold_addr;
  logic [63:0]         hold_data;
  logic                write_valid;
  logic                write_last;
  logic                write_both;
  logic                write_mem;
  logic [8:0]          write_addr;
  logic [63:0]         write_data;
  logic                write0;
  logic                write1;
  logic                read0;
  logic                read1;
  logic                collision;
  logic                read_mem;
  logic [63:0]         read_data0;
  logic [63:0]         read_data1;

  // decode the position of the word entering the pipeline
  assign user      = count[8:6];
  assign running   = mode != IDLE;
  assign clearing  = mode == CLEAR;
  assign writing   = mode == BLOCK;
  assign start     = count[5:0] == 6'd0;
  assign count_end = count == 9'd511;
  assign go        = regen_go & regen_ready;

  // sequence the clear and the blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= IDLE;
      count <= '0;
      block <= 8'd1;
    end else if (tg_restart) begin
      mode  <= CLEAR;
      count <= '0;
      block <= 8'd1;
    end else if (mode == IDLE) begin
      if (go) begin
        mode <= BLOCK;
      end
    end else if (advance) begin
      count <= count + 9'd1;
      if (count_end && clearing) begin
        mode <= BLOCK;
      end
      if (count_end && writing) begin
        mode  <= IDLE;
        block <= (block == LAST_BLOCK) ? 8'd0 : block + 8'd1;
      end
    end
  end

  // update the user's state at the start of its block
  assign settings    = user_cfg[user];
  assign frame_start = block == settings.frame_start;
  assign now_active  = settings.enable & (active[user] | frame_start);
  assign consume     = writing & start & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (tg_restart) begin
      active <= '0;
    end else if (consume) begin
      active[user] <= now_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_late_user <= 1'b0;
    end else begin
      sts_late_user <= consume & now_active & ~bits_valid;
    end
  end

  hpic_dec_store u_dec_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (tg_restart),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .block          (block),
    .block_done     (writing & advance & count_end),
    .consume        (consume),
    .consume_user   (user),
    .bits_valid     (bits_valid),
    .bits           (bits),
    .sts_late_word  (sts_late_word),
    .sts_early_word (sts_early_word)
  );

  // latch the settings and bits once per user and block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_last    <= 1'b0;
      stage1_both    <= 1'b0;
      stage1_mem     <= 1'b0;
      stage1_addr    <= '0;
      stage1_reload  <= 1'b0;
      stage1_emit    <= 1'b0;
      stage1_bits    <= '0;
      stage1_code    <= '0;
      stage1_beta_c  <= '0;
      stage1_beta_hs <= '0;
      stage1_hs_code <= '0;
      stage1_hs_q    <= 1'b0;
    end else if (tg_restart) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= running;
      stage1_last  <= writing & count_end;
      stage1_both  <= clearing;
      stage1_mem   <= block[0];
      stage1_addr  <= count;
      if (running && start) begin
        stage1_reload  <= settings.enable & frame_start;
        stage1_emit    <= writing & now_active & bits_valid;
        stage1_bits    <= bits;
        stage1_code    <= settings.code;
        stage1_beta_c  <= settings.beta_c;
        stage1_beta_hs <= settings.beta_hs;
        stage1_hs_code <= settings.hs_code;
        stage1_hs_q    <= settings.hs_q;
      end
    end
  end

  assign stage1_start = stage1_addr[5:0] == 6'd0;

  // form the signed amplitudes and their negatives, zero for a silent user
  always_comb begin
    logic signed [7:0] beta_c;
    logic signed [7:0] beta_hs;
    beta_c        = 8'(stage1_beta_c);
    beta_hs       = 8'(stage1_beta_hs);
    dpcch_value   = '0;
    dpcch_negated = '0;
    hs_value      = '0;
    hs_negated    = '0;
    if (stage1_emit && stage1_bits.dpcch_present) begin
      dpcch_value   = stage1_bits.dpcch_bit ? -beta_c : beta_c;
      dpcch_negated = stage1_bits.dpcch_bit ? beta_c : -beta_c;
    end
    if (stage1_emit && stage1_bits.hs_present) begin
      hs_value   = stage1_bits.hs_bit ? -beta_hs : beta_hs;
      hs_negated = stage1_bits.hs_bit ? beta_hs : -beta_hs;
    end
  end

  // form the four sums once per user and block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid         <= 1'b0;
      stage2_last          <= 1'b0;
      stage2_both          <= 1'b0;
      stage2_mem           <= 1'b0;
      stage2_addr          <= '0;
      stage2_plus          <= '0;
      stage2_plus_negated  <= '0;
      stage2_minus         <= '0;
      stage2_minus_negated <= '0;
      stage2_hs_q          <= 1'b0;
      stage2_hs_code       <= '0;
    end else if (tg_restart) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
      stage2_both  <= stage1_both;
      stage2_mem   <= stage1_mem;
      stage2_addr  <= stage1_addr;
      if (stage1_valid && stage1_start) begin
        stage2_plus          <= dpcch_value + hs_value;
        stage2_plus_negated  <= dpcch_negated + hs_negated;
        stage2_minus         <= dpcch_value + hs_negated;
        stage2_minus_negated <= dpcch_negated + hs_value;
        stage2_hs_q          <= stage1_hs_q;
        stage2_hs_code       <= stage1_hs_code;
      end
    end
  end

  // The saved state is written while stage 2 holds word 63. A held pipeline
  // writes the same value again, so the save needs no advance.
  hpic_long_code u_long_code (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance & stage1_valid),
    .start     (stage1_start),
    .reload    (stage1_reload),
    .user      (stage1_addr[8:6]),
    .code      (stage1_code),
    .save      (stage2_valid & (stage2_addr[5:0] == 6'd63)),
    .save_user (stage2_addr[8:6]),
    .c1        (c1),
    .c2        (c2)
  );

  // find the OVSF sign of the word, code bits 7:6 then pick the chip
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      word_reversed[m] = stage2_addr[5 - m];
    end
    ovsf_base = ^(stage2_hs_code[5:0] & word_reversed);
  end

  // Every chip is one of c+h, c-h and their negatives, where c and h are the
  // signed DPCCH and HS-DPCCH amplitudes, so the sums are formed once per user
  // and each chip only selects. The gains are 6 bits, so no sum exceeds 126
  // and the clamp to 8 bits of the chip formula is never active.
  always_comb begin
    logic ovsf;
    logic a_negative;
    logic b_negative;
    logic sign;
    logic i_plus;
    logic q_plus;
    for (int j = 0; j < 4; j++) begin
      ovsf       = ovsf_base ^ (stage2_hs_code[7] & j[0]) ^ (stage2_hs_code[6] & j[1]);
      a_negative = c1[j];
      b_negative = c1[j] ^ j[0] ^ c2[j];
      sign       = stage2_hs_q ? ovsf : (a_negative ^ b_negative ^ ovsf);
      i_plus     = sign ^ stage2_hs_q;
      q_plus     = ~sign;
      if (i_plus) begin
        chips[16 * j + 8 +: 8] = b_negative ? stage2_plus : stage2_plus_negated;
      end else begin
        chips[16 * j + 8 +: 8] = b_negative ? stage2_minus : stage2_minus_negated;
      end
      if (q_plus) begin
        chips[16 * j +: 8] = a_negative ? stage2_plus_negated : stage2_plus;
      end else begin
        chips[16 * j +: 8] = a_negative ? stage2_minus_negated : stage2_minus;
      end
    end
  end

  // register the write word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_last  <= 1'b0;
      stage3_both  <= 1'b0;
      stage3_mem   <= 1'b0;
      stage3_addr  <= '0;
      stage3_data  <= '0;
    end else if (tg_restart) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage3_last  <= stage2_last;
      stage3_both  <= stage2_both;
      stage3_mem   <= stage2_mem;
      stage3_addr  <= stage2_addr;
      stage3_data  <= chips;
    end
  end

  // Reads take the memory in the cycle they are asked for. A write that meets
  // one moves into the hold register, and the pipeline waits for as long as
  // the hold is full, so no read enable fans out to the whole pipeline.
  assign write_valid = hold_valid | stage3_valid;
  assign write_last  = hold_valid ? hold_last : stage3_last;
  assign write_both  = hold_valid ? hold_both : stage3_both;
  assign write_mem   = hold_valid ? hold_mem : stage3_mem;
  assign write_addr  = hold_valid ? hold_addr : stage3_addr;
  assign write_data  = hold_valid ? hold_data : stage3_data;
  assign write0      = write_valid & (write_both | ~write_mem);
  assign write1      = write_valid & (write_both | write_mem);
  assign read0       = chip_rd_en & ~chip_rd_mem;
  assign read1       = chip_rd_en & chip_rd_mem;
  assign collision   = (write0 & read0) | (write1 & read1);
  assign advance     = ~hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
      hold_both  <= 1'b0;
      hold_mem   <= 1'b0;
      hold_addr  <= '0;
      hold_data  <= '0;
    end else if (tg_restart) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_valid & collision;
      if (!hold_valid && collision) begin
        hold_last <= stage3_last;
        hold_both <= stage3_both;
        hold_mem  <= stage3_mem;
        hold_addr <= stage3_addr;
        hold_data <= stage3_data;
      end
    end
  end

  // raise ready once the last word of the block is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_ready <= 1'b0;
    end else if (tg_restart || go) begin
      regen_ready <= 1'b0;
    end else if (write_valid && write_last && !collision) begin
      regen_ready <= 1'b1;
    end
  end

  hpic_sram_1p_512x64 u_chip_mem0 (
    .clk        (clk),
    .enable     (read0 | write0),
    .write      (write0 & ~read0),
    .read       (read0),
    .addr       (read0 ? chip_rd_addr : write_addr),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  hpic_sram_1p_512x64 u_chip_mem1 (
    .clk        (clk),
    .enable     (read1 | write1),
    .write      (write1 & ~read1),
    .read       (read1),
    .addr       (read1 ? chip_rd_addr : write_addr),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  // select the memory that was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mem <= 1'b0;
    end else if (chip_rd_en) begin
      read_mem <= chip_rd_mem;
    end
  end

  assign chip_rd_data = read_mem ? read_data1 : read_data0;

  // check that a block is asked for only once the previous one is written
  assert property (@(posedge clk) disable iff (!rst_n) regen_go |-> regen_ready || tg_restart);

endmodule
