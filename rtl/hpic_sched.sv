// Path scheduler

module hpic_sched
  import hpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // timing
  input  logic                   tg_aligned,
  input  logic                   tg_restart,
  input  logic [15:0]            tg_chip,
  input  logic [5:0]             lead_min,
  input  logic [5:0]             lead_max,

  // regenerator and chip memories
  output logic                   regen_go,
  input  logic                   regen_ready,
  output logic                   chip_rd_en,
  output logic                   chip_rd_mem,
  output logic [8:0]             chip_rd_addr,
  input  logic [63:0]            chip_rd_data,

  // job link
  output logic                   job_valid,
  output logic                   job_probe,
  output logic [1:0]             job_lane,
  output logic [9:0]             job_pos,
  output logic [2:0]             job_phase,
  output logic [127:0]           job_chips,
  output logic [63:0]            job_weight,
  input  logic [NPART*LANES-1:0] job_credit,

  // host table access
  input  logic                   pt_wr_req,
  input  logic                   pt_rd_req,
  input  logic [7:0]             pt_addr,
  input  logic [63:0]            pt_wr_data,
  output logic                   pt_ack,
  output logic                   pt_err,
  output logic [63:0]            pt_rd_data,
  input  logic                   pt_commit_req,
  output logic                   pt_commit_ack,
  output logic                   pt_commit_err,
  output logic                   pt_busy,
  output logic                   pt_swap_done,

  // status and performance
  output logic                   sts_late_step,
  output logic [7:0]             sts_excluded,
  output logic [7:0]             sts_list,
  output logic [7:0]             sts_lead,
  output logic                   sts_lead_valid,
  output logic [NPART*8-1:0]     sts_rtt,
  output logic                   perf_job,
  output logic                   perf_busy
);

  localparam int WINDOWS = 3;
  localparam logic signed [16:0] HALF_FRAME = 17'sd19200;
  localparam logic signed [16:0] FRAME = 17'sd38400;

  // step position
  logic        running;
  logic        restart_wait;
  logic [7:0]  next_block;
  logic [3:0]  next_slot_block;
  logic [6:0]  next_step;
  logic        step_odd;
  logic [6:0]  step_index;
  logic        busy;

  // lead
  logic signed [16:0] lead_difference;
  logic signed [16:0] lead;
  logic        lead_below_max;
  logic        lead_below_min;
  logic [7:0]  lead_status;
  logic [1:0]  lead_age;

  // step start
  logic        ready_ok;
  logic        start;
  logic        slot_start;
  logic        swap_allowed;
  logic        swap;
  logic        enter_run;
  logic        drop;

  // window fetch
  logic [7:0]  fetched;
  logic [7:0]  remaining;
  logic [2:0]  fetch_user;
  logic        fetch_go;
  logic        fetch_active;
  logic [1:0]  fetch_word;
  logic [2:0]  fetch_user_q;
  logic [1:0]  fill_window;
  logic [1:0]  fill_window_q;
  logic [WINDOWS-1:0] loading;
  logic [WINDOWS-1:0] full;
  logic [WINDOWS-1:0] window_free;
  logic [WINDOWS-1:0] arriving;
  logic [1:0]  word_select;
  logic [2:0]  user_select;
  logic [1:0]  window_select;
  logic [5:0]  word_half;
  logic [5:0]  word_low;
  logic        word_memory;
  logic [1:0]  read_window;
  logic [1:0]  read_word;
  logic        data_valid_1;
  logic [1:0]  data_window_1;
  logic [1:0]  data_word_1;
  logic        data_valid_2;
  logic [1:0]  data_window_2;
  logic [1:0]  data_word_2;
  logic [63:0] chip_data;
  logic [15:0] window [WINDOWS][WINDOW_CHIPS];

  // job issue
  logic [5:0]  next_index [WINDOWS];
  logic [5:0]  unread [WINDOWS];
  logic [WINDOWS-1:0] eligible;
  logic [1:0]  source;
  logic [5:0]  read_index;
  logic [6:0]  entry_path;
  logic [8:0]  entry_delay;
  logic [2:0]  entry_phase;
  logic [5:0]  count;
  logic [5:0]  start_count;
  logic [7:0]  user_mask;
  logic [USERS-1:0][5:0] user_count;
  logic [USERS-1:0][5:0] user_start;
  logic [5:0]  issued;
  logic        held_valid;
  logic [1:0]  held_window;
  logic [8:0]  held_position;
  logic [2:0]  held_phase;
  logic        weight_read;
  logic        issue;
  logic        held_last;
  logic        step_end;
  logic        lane_ready;
  logic [1:0]  issue_lane;
  logic        probe_launch;
  logic [1:0]  probe_lane;

  // path table and memories
  logic        current;
  logic        build_start;
  logic        build_valid;
  logic [6:0]  build_path;
  logic [2:0]  build_user;
  logic [8:0]  build_delay;
  logic [2:0]  build_phase;
  logic        build_done;
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [1:0]  memory_read;
  logic [1:0][7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [1:0][63:0] memory_read_data;

  // Measure the lead of the next step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_difference <= '0;
      lead <= '0;
      lead_below_max <= 1'b0;
      lead_below_min <= 1'b0;
      lead_status <= '0;
    end else begin
      lead_difference <= $signed({1'b0, next_block, next_step, 1'b0}) - $signed({1'b0, tg_chip});
      if (lead_difference >= HALF_FRAME) begin
        lead <= lead_difference - FRAME;
      end else if (lead_difference < -HALF_FRAME) begin
        lead <= lead_difference + FRAME;
      end else begin
        lead <= lead_difference;
      end
      lead_below_max <= lead <= $signed({11'd0, lead_max});
      lead_below_min <= lead < $signed({11'd0, lead_min});
      if (lead > 17'sd127) begin
        lead_status <= 8'd127;
      end else if (lead < -17'sd128) begin
        lead_status <= 8'h80;
      end else begin
        lead_status <= lead[7:0];
      end
    end
  end

  // Decide the step start
  assign ready_ok = regen_ready || !(restart_wait || next_step == 7'd126);
  assign start = running && tg_aligned && !tg_restart && !busy && lead_age == 2'd0 && lead_below_max && ready_ok;
  assign drop = lead_below_min;
  assign slot_start = next_step == 7'd0 && next_slot_block == 4'd0;
  assign swap_allowed = (start && slot_start) || (!tg_aligned && !busy);
  assign enter_run = start && !drop && start_count != 6'd0;

  // Step through blocks and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      restart_wait <= 1'b0;
      next_block <= 8'd1;
      next_slot_block <= 4'd1;
      next_step <= 7'd0;
      lead_age <= 2'd3;
      step_odd <= 1'b0;
      step_index <= '0;
      busy <= 1'b0;
      regen_go <= 1'b0;
      sts_late_step <= 1'b0;
      sts_lead <= '0;
      sts_lead_valid <= 1'b0;
    end else begin
      regen_go <= 1'b0;
      sts_late_step <= 1'b0;
      sts_lead_valid <= 1'b0;
      if (lead_age != 2'd0) begin
        lead_age <= lead_age - 2'd1;
      end

      if (tg_restart) begin
        running <= 1'b1;
        restart_wait <= 1'b1;
        next_block <= 8'd1;
        next_slot_block <= 4'd1;
        next_step <= 7'd0;
        lead_age <= 2'd3;
        busy <= 1'b0;
      end else if (start) begin
        restart_wait <= 1'b0;
        lead_age <= 2'd3;
        step_odd <= next_block[0];
        step_index <= next_step;
        busy <= enter_run;
        regen_go <= !enter_run && next_step == 7'd1;
        sts_late_step <= drop;
        sts_lead <= lead_status;
        sts_lead_valid <= 1'b1;
        next_step <= next_step + 7'd1;
        if (next_step == 7'd127) begin
          next_block <= next_block == 8'(BLOCKS_PER_FRAME - 1) ? 8'd0 : next_block + 8'd1;
          next_slot_block <= next_slot_block == 4'(BLOCKS_PER_SLOT - 1) ? 4'd0 : next_slot_block + 4'd1;
        end
      end else if (step_end) begin
        busy <= 1'b0;
        regen_go <= step_index == 7'd1;
      end
    end
  end

  // Fetch the user with the most paths first, so that its long run of jobs
  // overlaps the fetches for the users with few paths.
  assign remaining = user_mask & ~fetched;
  always_comb begin
    logic [5:0] most;
    most = '0;
    fetch_user = '0;
    for (int u = 0; u < USERS; u++) begin
      if (remaining[u] && user_count[u] > most) begin
        most = user_count[u];
        fetch_user = 3'(u);
      end
    end
  end

  // Fill the lowest free window
  assign window_free = ~loading & ~full;
  always_comb begin
    fill_window = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_free[w]) begin
        fill_window = 2'(w);
      end
    end
  end
  assign fetch_go = busy && !fetch_active && remaining != 8'd0 && window_free != '0;

  // Address the three chip words of the window
  assign word_select = fetch_go ? 2'd0 : fetch_word;
  assign user_select = fetch_go ? fetch_user : fetch_user_q;
  assign window_select = fetch_go ? fill_window : fill_window_q;
  assign word_half = step_index[6:1];
  always_comb begin
    case (word_select)
      2'd0: begin
        word_low = word_half - 6'd1;
        word_memory = word_half == 6'd0 ? !step_odd : step_odd;
      end
      2'd1: begin
        word_low = word_half;
        word_memory = step_odd;
      end
      default: begin
        word_low = word_half + 6'd1;
        word_memory = word_half == 6'd63 ? !step_odd : step_odd;
      end
    endcase
  end

  // Issue chip memory reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      fetch_active <= 1'b0;
      fetch_word <= '0;
      fetch_user_q <= '0;
      fill_window_q <= '0;
      chip_rd_en <= 1'b0;
      chip_rd_mem <= 1'b0;
      chip_rd_addr <= '0;
      read_window <= '0;
      read_word <= '0;
    end else if (tg_restart || start) begin
      fetched <= '0;
      fetch_active <= 1'b0;
      fetch_word <= '0;
      chip_rd_en <= 1'b0;
    end else begin
      chip_rd_en <= fetch_go || fetch_active;
      chip_rd_mem <= word_memory;
      chip_rd_addr <= {user_select, word_low};
      read_window <= window_select;
      read_word <= word_select;
      if (fetch_go) begin
        fetched[fetch_user] <= 1'b1;
        fetch_active <= 1'b1;
        fetch_word <= 2'd1;
        fetch_user_q <= fetch_user;
        fill_window_q <= fill_window;
      end else if (fetch_active) begin
        if (fetch_word == 2'd2) begin
          fetch_active <= 1'b0;
        end else begin
          fetch_word <= fetch_word + 2'd1;
        end
      end
    end
  end

  // Follow the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_1 <= 1'b0;
      data_window_1 <= '0;
      data_word_1 <= '0;
      data_valid_2 <= 1'b0;
      data_window_2 <= '0;
      data_word_2 <= '0;
      chip_data <= '0;
    end else begin
      data_valid_1 <= chip_rd_en && !tg_restart;
      data_window_1 <= read_window;
      data_word_1 <= read_word;
      data_valid_2 <= data_valid_1 && !tg_restart;
      data_window_2 <= data_window_1;
      data_word_2 <= data_word_1;
      chip_data <= chip_rd_data;
    end
  end

  // Place the chips of each word into the window
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign arriving[w] = data_valid_2 && data_window_2 == 2'(w) && data_word_2 == 2'd2;
    for (genvar slot = 0; slot < WINDOW_CHIPS; slot++) begin : g_slot
      localparam int EVEN_SOURCE = slot + 1;
      localparam int ODD_SOURCE = slot + 3;
      logic write_slot;
      logic [15:0] slot_data;
      assign write_slot = data_valid_2 && data_window_2 == 2'(w)
                          && data_word_2 == (step_index[0] ? 2'(ODD_SOURCE / 4) : 2'(EVEN_SOURCE / 4));
      assign slot_data = step_index[0] ? chip_data[16*(ODD_SOURCE % 4) +: 16] : chip_data[16*(EVEN_SOURCE % 4) +: 16];
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window[w][slot] <= '0;
        end else if (write_slot) begin
          window[w][slot] <= slot_data;
        end
      end
    end
  end

  // Serve the window with the fewest unread paths first, so that windows of
  // users with few paths free up early for the next fetch.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      eligible[w] = (full[w] || arriving[w]) && unread[w] != 6'd0;
    end
  end
  always_comb begin
    logic found;
    found = 1'b0;
    source = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (eligible[w] && (!found || unread[w] < unread[source])) begin
        found = 1'b1;
        source = 2'(w);
      end
    end
  end
  assign read_index = next_index[source];

  // Read the next weight only as the held job issues, because the current
  // memory output must keep the held weight until then.
  assign weight_read = busy && eligible != '0 && (!held_valid || issue);
  assign issue = busy && held_valid && full[held_window] && lane_ready;
  assign held_last = unread[held_window] == 6'd0;
  assign step_end = issue && issued == count - 6'd1;

  // Track windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= '0;
      full <= '0;
      for (int w = 0; w < WINDOWS; w++) begin
        next_index[w] <= '0;
        unread[w] <= '0;
      end
    end else if (tg_restart || start) begin
      loading <= '0;
      full <= '0;
    end else begin
      if (fetch_go) begin
        loading[fill_window] <= 1'b1;
        next_index[fill_window] <= user_start[fetch_user];
        unread[fill_window] <= user_count[fetch_user];
      end
      if (data_valid_2 && data_word_2 == 2'd2) begin
        loading[data_window_2] <= 1'b0;
        full[data_window_2] <= 1'b1;
      end
      if (weight_read) begin
        next_index[source] <= next_index[source] + 6'd1;
        unread[source] <= unread[source] - 6'd1;
      end
      if (issue && held_last) begin
        full[held_window] <= 1'b0;
      end
    end
  end

  // Hold the job whose weight is on the memory output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      held_valid <= 1'b0;
      held_window <= '0;
      held_position <= '0;
      held_phase <= '0;
    end else if (tg_restart || start) begin
      issued <= '0;
      held_valid <= 1'b0;
    end else begin
      if (issue) begin
        issued <= issued + 6'd1;
      end
      if (weight_read) begin
        held_valid <= 1'b1;
        held_window <= source;
        held_position <= {step_odd, step_index, 1'b0} + entry_delay;
        held_phase <= entry_phase;
      end else if (issue) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Launch jobs and probes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_probe <= 1'b0;
      job_lane <= '0;
      job_pos <= '0;
      job_phase <= '0;
      job_chips <= '0;
      job_weight <= '0;
      perf_job <= 1'b0;
    end else begin
      job_valid <= issue || probe_launch;
      job_probe <= probe_launch;
      perf_job <= issue;
      if (issue) begin
        job_lane <= issue_lane;
        job_pos <= {held_position, 1'b0};
        job_phase <= held_phase;
        for (int i = 0; i < WINDOW_CHIPS; i++) begin
          job_chips[16*i +: 16] <= window[held_window][i];
        end
        job_weight <= memory_read_data[current];
      end else if (probe_launch) begin
        job_lane <= probe_lane;
      end
    end
  end

  assign perf_busy = busy;

  // Path list
  hpic_path_list u_path_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .build_start  (build_start),
    .build_valid  (build_valid),
    .build_path   (build_path),
    .build_user   (build_user),
    .build_delay  (build_delay),
    .build_phase  (build_phase),
    .build_done   (build_done),
    .swap         (swap),
    .read_index   (read_index),
    .read_path    (entry_path),
    .read_delay   (entry_delay),
    .read_phase   (entry_phase),
    .count        (count),
    .start_count  (start_count),
    .user_mask    (user_mask),
    .user_count   (user_count),
    .user_start   (user_start),
    .sts_excluded (sts_excluded),
    .sts_list     (sts_list)
  );

  // Credits and probe
  hpic_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_credit   (job_credit),
    .idle         (!busy),
    .issue        (issue),
    .lane_ready   (lane_ready),
    .issue_lane   (issue_lane),
    .probe_launch (probe_launch),
    .probe_lane   (probe_lane),
    .sts_rtt      (sts_rtt)
  );

  // Path table control
  hpic_path_table u_path_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .pt_wr_req         (pt_wr_req),
    .pt_rd_req         (pt_rd_req),
    .pt_addr           (pt_addr),
    .pt_wr_data        (pt_wr_data),
    .pt_ack            (pt_ack),
    .pt_err            (pt_err),
    .pt_rd_data        (pt_rd_data),
    .pt_commit_req     (pt_commit_req),
    .pt_commit_ack     (pt_commit_ack),
    .pt_commit_err     (pt_commit_err),
    .pt_busy           (pt_busy),
    .pt_swap_done      (pt_swap_done),
    .swap_allowed      (swap_allowed),
    .swap              (swap),
    .current           (current),
    .weight_read       (weight_read),
    .weight_path       (entry_path),
    .copy_allowed      (!busy),
    .build_start       (build_start),
    .build_valid       (build_valid),
    .build_path        (build_path),
    .build_user        (build_user),
    .build_delay       (build_delay),
    .build_phase       (build_phase),
    .build_done        (build_done),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_read       (memory_read),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data)
  );

  // Path memories
  hpic_sram_1p_256x64 u_path_mem0 (
    .clk          (clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .read_enable  (memory_read[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data[0])
  );

  hpic_sram_1p_256x64 u_path_mem1 (
    .clk          (clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .read_enable  (memory_read[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data[1])
  );

endmodule
