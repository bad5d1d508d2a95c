// Decoder link and per-user bit store

module hpic_dec_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,
  input  logic [31:0]         dec_data,
  input  logic                dec_valid,
  output logic                dec_ready,
  input  logic [7:0]          block,
  input  logic                block_done,
  input  logic                consume,
  input  logic [2:0]          consume_user,
  output logic                bits_valid,
  output hpic_pkg::dec_bits_t bits,
  output logic                sts_late_word,
  output logic                sts_early_word
);

  localparam int USERS = hpic_pkg::USERS;

  logic                word_valid;
  logic [7:0]          word_block;
  logic [2:0]          word_user;
  hpic_pkg::dec_bits_t word_bits;
  logic signed [8:0]   difference;
  logic                this_block;
  logic                next_block;
  logic                ahead;
  logic [USERS-1:0]    taken;
  logic                word_taken;
  logic                word_store;
  logic                word_late;
  logic                word_early;
  logic                entry_valid [USERS][2];
  hpic_pkg::dec_bits_t entry_bits  [USERS][2];

  // accept every word once out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= 1'b1;
    end
  end

  // register the word at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_block <= '0;
      word_user  <= '0;
      word_bits  <= '0;
    end else begin
      word_valid              <= dec_valid & dec_ready;
      word_block              <= dec_data[7:0];
      word_user               <= dec_data[10:8];
      word_bits.dpcch_bit     <= dec_data[16];
      word_bits.dpcch_present <= dec_data[17];
      word_bits.hs_bit        <= dec_data[18];
      word_bits.hs_present    <= dec_data[19];
    end
  end

  // Classify by the raw difference, one frame either side, which avoids a
  // second adder for the modulo.
  assign difference = $signed({1'b0, word_block}) - $signed({1'b0, block});
  assign next_block = (difference == 9'sd1) | (difference == -9'sd149) | (difference == 9'sd151);
  assign this_block = (difference == 9'sd0) | (difference == 9'sd150);
  assign ahead      = ((difference >= 9'sd2) & (difference <= 9'sd74))
                    | ((difference >= -9'sd148) & (difference <= -9'sd76))
                    | ((difference >= 9'sd152) & (difference <= 9'sd224));

  // A word for block W whose user has already been read out is late, because
  // its slot would otherwise stay valid and be read again two blocks later.
  assign word_taken = taken[word_user] | (consume & (consume_user == word_user));
  assign word_store = word_valid & (next_block | (this_block & ~word_taken));
  assign word_early = word_valid & ahead;
  assign word_late  = word_valid & ~word_store & ~ahead;

  // mark users already read out in this block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (restart || block_done) begin
      taken <= '0;
    end else if (consume) begin
      taken[consume_user] <= 1'b1;
    end
  end

  // store words, invalidate entries as they are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < USERS; u++) begin
        for (int p = 0; p < 2; p++) begin
          entry_valid[u][p] <= 1'b0;
          entry_bits[u][p]  <= '0;
        end
      end
    end else if (restart) begin
      for (int u = 0; u < USERS; u++) begin
        for (int p = 0; p < 2; p++) begin
          entry_valid[u][p] <= 1'b0;
        end
      end
    end else begin
      if (consume) begin
        entry_valid[consume_user][block[0]] <= 1'b0;
      end
      if (word_store) begin
        entry_valid[word_user][word_block[0]] <= 1'b1;
        entry_bits[word_user][word_block[0]]  <= word_bits;
      end
    end
  end

  assign bits_valid = entry_valid[consume_user][block[0]];
  assign bits       = entry_bits[consume_user][block[0]];

  // flag discarded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_late_word  <= 1'b0;
      sts_early_word <= 1'b0;
    end else begin
      sts_late_word  <= word_late;
      sts_early_word <= word_early;
    end
  end

endmodule
