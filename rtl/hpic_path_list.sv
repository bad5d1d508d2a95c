// Path list

module hpic_path_list
  import hpic_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // list build from the next table
  input  logic       build_start,
  input  logic       build_valid,
  input  logic [6:0] build_path,
  input  logic [2:0] build_user,
  input  logic [8:0] build_delay,
  input  logic [2:0] build_phase,
  input  logic       build_done,

  // pending to active
  input  logic       swap,

  // active list read
  input  logic [5:0] read_index,
  output logic [6:0] read_path,
  output logic [8:0] read_delay,
  output logic [2:0] read_phase,
  output logic [5:0] count,
  output logic [5:0] start_count,
  output logic [7:0] user_mask,
  output logic [USERS-1:0][5:0] user_count,
  output logic [USERS-1:0][5:0] user_start,

  // status
  output logic [7:0] sts_excluded,
  output logic [7:0] sts_list
);

  typedef struct packed {
    logic [6:0] path;
    logic [8:0] delay;
    logic [2:0] phase;
  } entry_t;

  entry_t     pending [MAX_PATHS];
  entry_t     active [MAX_PATHS];
  logic [5:0] pending_count;
  logic [7:0] pending_mask;
  logic [USERS-1:0][5:0] pending_user_count;
  logic [USERS-1:0][5:0] pending_user_start;
  logic [7:0] excluded_count;
  logic       too_late;
  logic       list_full;
  logic       keep;
  entry_t     new_entry;
  entry_t     selected;

  // Classify the candidate
  assign too_late = build_delay >= 9'(DELAY_LIMIT);
  assign list_full = pending_count == 6'(MAX_PATHS);
  assign keep = build_valid && !too_late && !list_full;

  assign new_entry.path = build_path;
  assign new_entry.delay = build_delay;
  assign new_entry.phase = build_phase;

  // Build bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_mask <= '0;
      pending_user_count <= '0;
      pending_user_start <= '0;
      excluded_count <= '0;
      sts_excluded <= '0;
    end else begin
      if (build_start) begin
        pending_count <= '0;
        pending_mask <= '0;
        pending_user_count <= '0;
        pending_user_start <= '0;
        excluded_count <= '0;
      end else if (keep) begin
        pending_count <= pending_count + 6'd1;
        pending_mask[build_user] <= 1'b1;
        pending_user_count[build_user] <= pending_user_count[build_user] + 6'd1;
        if (!pending_mask[build_user]) begin
          pending_user_start[build_user] <= pending_count;
        end
      end else if (build_valid) begin
        excluded_count <= excluded_count + 8'd1;
      end
      if (build_done) begin
        sts_excluded <= excluded_count;
      end
    end
  end

  // Pending entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX_PATHS; i++) begin
        pending[i] <= '0;
      end
    end else begin
      for (int i = 0; i < MAX_PATHS; i++) begin
        if (keep && pending_count == 6'(i)) begin
          pending[i] <= new_entry;
        end
      end
    end
  end

  // Active list, replaced whole at the swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX_PATHS; i++) begin
        active[i] <= '0;
      end
      count <= '0;
      user_mask <= '0;
      user_count <= '0;
      user_start <= '0;
    end else if (swap) begin
      for (int i = 0; i < MAX_PATHS; i++) begin
        active[i] <= pending[i];
      end
      count <= pending_count;
      user_mask <= pending_mask;
      user_count <= pending_user_count;
      user_start <= pending_user_start;
    end
  end

  assign start_count = swap ? pending_count : count;

  // Read port
  always_comb begin
    selected = '0;
    for (int i = 0; i < MAX_PATHS; i++) begin
      if (read_index == 6'(i)) begin
        selected = active[i];
      end
    end
  end

  assign read_path = selected.path;
  assign read_delay = selected.delay;
  assign read_phase = selected.phase;

  assign sts_list = {2'b00, count};

endmodule
