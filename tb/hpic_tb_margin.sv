// Readout margin probe

`timescale 1ns/1ps

module hpic_tb_margin (
  input logic            clk,
  input logic            rst_n,
  input logic            job_valid,
  input logic            job_probe,
  input logic [9:0]      job_pos,
  input logic            clear_busy,
  input logic [3:0]      op_valid,
  input logic [3:0]      op_clear,
  input logic [3:0]      op_readout,
  input logic [3:0][7:0] op_address
);

  // per buffer word: updates still owed, those owed to a read already made, and the cycles
  int pending [1024];
  int owed_late [1024];
  longint last_update [1024];
  longint last_read [1024];
  bit updated [1024];

  string where;
  longint cycle = 0;
  bit margin_seen = 1'b0;
  longint margin_min = 0;
  int margin_word = 0;
  longint margin_cycle = 0;
  int late_reads = 0;
  int late_updates = 0;
  int unowed_updates = 0;
  longint reads = 0;
  longint updates = 0;

  task automatic clear_words();
    for (int w = 0; w < 1024; w++) begin
      pending[w] = 0;
      owed_late[w] = 0;
      updated[w] = 1'b0;
      last_update[w] = 0;
      last_read[w] = 0;
    end
  endtask

  // A margin counts the cycles from the last update's bank operation to the readout's
  // operation on the same word. One cycle is enough, because the bank forwards the two
  // operations before; the update's port B write comes two cycles after its operation.
  task automatic note_margin(longint margin, int word, bit verbose);
    if (margin_seen && margin >= margin_min) return;
    margin_seen = 1'b1;
    margin_min = margin;
    margin_word = word;
    margin_cycle = cycle;
    if (verbose) $display("margin: %s smallest so far %0d cycles, word %0d at cycle %0d", where, margin, word, cycle);
  endtask

  initial begin
    where = $sformatf("%m");
    clear_words();
  end

  // Count each update from its job at the partition's pins, so that one still owed when
  // its word is read shows as late. A job for the next lap of a word arrives only after
  // that word's read for this lap, because the lead and the delay stay below one lap.
  always @(posedge clk) begin
    int word;
    cycle <= cycle + 1;
    if (!rst_n) begin
      clear_words();
    end else begin

      // count the jobs' updates
      if (job_valid && !job_probe) begin
        for (int j = 0; j < 4; j++) pending[(int'(job_pos) + j) % 1024]++;
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (!op_valid[bank] || (clear_busy && !op_readout[bank])) continue;
        word = 4 * int'(op_address[bank]) + bank;

        // an update, late when its word was read while it was owed
        if (!op_clear[bank]) begin
          updates++;
          if (pending[word] > 0) pending[word]--;
          else unowed_updates++;
          if (owed_late[word] > 0) begin
            owed_late[word]--;
            late_updates++;
            $display("BENCH FAIL: margin: %s word %0d updated %0d cycles after its read at cycle %0d",
                     where, word, cycle - last_read[word], last_read[word]);
            note_margin(last_read[word] - cycle, word, 1'b0);
          end else begin
            last_update[word] = cycle;
            updated[word] = 1'b1;
          end
        end

        // the readout's read and clear
        if (op_readout[bank]) begin
          reads++;
          if (pending[word] > 0) begin
            late_reads++;
            owed_late[word] = pending[word];
            $display("BENCH FAIL: margin: %s word %0d read at cycle %0d with %0d updates owed", where, word, cycle, pending[word]);
          end else if (updated[word]) begin
            note_margin(cycle - last_update[word], word, 1'b1);
          end
          updated[word] = 1'b0;
          last_read[word] = cycle;
        end
      end
    end
  end

  final begin
    $display("margin: %s %0d reads, %0d updates, smallest margin %0d cycles (word %0d at cycle %0d), %0d reads with updates owed, %0d late updates, %0d updates without a job",
             where, reads, updates, margin_min, margin_word, margin_cycle, late_reads, late_updates, unowed_updates);
  end

endmodule

bind hpic_part hpic_tb_margin u_margin (
  .clk        (clk),
  .rst_n      (rst_n),
  .job_valid  (job_valid),
  .job_probe  (job_probe),
  .job_pos    (job_pos),
  .clear_busy (clear_busy),
  .op_valid   (op_valid),
  .op_clear   (op_clear),
  .op_readout (op_readout),
  .op_address (op_address)
);
