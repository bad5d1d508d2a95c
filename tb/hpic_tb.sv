// Hyacinth-PIC top-level testbench

`timescale 1ns/1ps

module hpic_tb;
  import hpic_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 8.680;
  real pclk_offset = 0.0;

  // front end
  logic [23:0] fe_i [4];
  logic [23:0] fe_q [4];
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_sync = '0;
  logic fe_frame_sync = 1'b0;

  // demodulators
  logic [23:0] dm_i [4];
  logic [23:0] dm_q [4];
  logic [3:0] dm_valid;
  logic [3:0] dm_sync;

  // decoder link
  logic [31:0] dec_data = '0;
  logic dec_valid = 1'b0;
  logic dec_ready;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // test
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  hpic_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_frame_sync (fe_frame_sync),
    .fe_ant0_i     (fe_i[0]),
    .fe_ant0_q     (fe_q[0]),
    .fe_ant0_valid (fe_valid[0]),
    .fe_ant0_sync  (fe_sync[0]),
    .fe_ant1_i     (fe_i[1]),
    .fe_ant1_q     (fe_q[1]),
    .fe_ant1_valid (fe_valid[1]),
    .fe_ant1_sync  (fe_sync[1]),
    .fe_ant2_i     (fe_i[2]),
    .fe_ant2_q     (fe_q[2]),
    .fe_ant2_valid (fe_valid[2]),
    .fe_ant2_sync  (fe_sync[2]),
    .fe_ant3_i     (fe_i[3]),
    .fe_ant3_q     (fe_q[3]),
    .fe_ant3_valid (fe_valid[3]),
    .fe_ant3_sync  (fe_sync[3]),
    .dm_ant0_i     (dm_i[0]),
    .dm_ant0_q     (dm_q[0]),
    .dm_ant0_valid (dm_valid[0]),
    .dm_ant0_sync  (dm_sync[0]),
    .dm_ant1_i     (dm_i[1]),
    .dm_ant1_q     (dm_q[1]),
    .dm_ant1_valid (dm_valid[1]),
    .dm_ant1_sync  (dm_sync[1]),
    .dm_ant2_i     (dm_i[2]),
    .dm_ant2_q     (dm_q[2]),
    .dm_ant2_valid (dm_valid[2]),
    .dm_ant2_sync  (dm_sync[2]),
    .dm_ant3_i     (dm_i[3]),
    .dm_ant3_q     (dm_q[3]),
    .dm_ant3_valid (dm_valid[3]),
    .dm_ant3_sync  (dm_sync[3]),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  hpic_tb_apb host (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // clock generators
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.680;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start pclk at a seed-dependent phase so that runs cover different clock alignments.
  initial begin
    int unsigned start_seed;
    if (!$value$plusargs("seed=%d", start_seed)) start_seed = 1;
    pclk_offset = real'((start_seed * 7919) % 20000) / 1000.0;
    #(pclk_offset);
    forever #10.0 pclk = ~pclk;
  end

  // clk edge counter
  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // run bookkeeping
  string test_name = "";
  string then_list = "";
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  int unsigned sample_checks = 0;
  int unsigned register_checks = 0;
  int unsigned decoder_words = 0;
  int unsigned watchdog_cycles = 0;
  int unsigned timing_samples = 0;
  int timing_gap_min = 0;
  int timing_spread_max = 0;

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] value;
    value = random_word();
    return low + int'(value % (high - low + 1));
  endfunction

  // End the run with the verdict. BENCH PASS only with no error and at least one comparison.
  task automatic finish_run();
    $display("summary: %0d sample comparisons, %0d register checks, %0d APB transfers, %0d decoder words, %0d errors",
             sample_checks, register_checks, host.transfers, decoder_words, errors);
    if (timing_samples > 0) begin
      $display("sample timing: %0d samples, smallest gap %0d cycles, widest spread from the %0d-cycle grid %0d cycles",
               timing_samples, timing_gap_min, SAMPLE_INTERVAL, timing_spread_max);
    end
    if (errors == 0 && sample_checks + register_checks == 0) begin
      $display("BENCH FAIL: test %s made no comparison", test_name);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    errors++;
  endfunction

  // Stop a run that keeps failing, so that its log stays short.
  always @(posedge clk) begin
    if (errors >= 8) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $fatal(1, "too many errors");
    end
  end

  // global watchdog
  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d in test %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
  end

  task automatic arm_watchdog(int unsigned cycles);
    watchdog_cycles = cycle + cycles;
  endtask

  // wait for the clk edge with the given number; the count is read just after the edge
  task automatic wait_edge(int unsigned target);
    while (cycle <= target) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // case files

  logic [SAMPLE_BITS-1:0] case_samples [MAX_SAMPLES];
  logic [EXPECT_BITS-1:0] case_expect [MAX_SAMPLES];
  logic [EVENT_BITS-1:0] case_events [MAX_EVENTS];
  logic [31:0] case_info [INFO_WORDS];
  int case_sample_count = 0;
  int case_event_count = 0;
  int case_setup_count = 0;
  string case_name = "";
  string case_root = "tests/cases/";

  // sample timing of a case, one sample every 15 cycles where it gives none
  logic [7:0] case_gaps [MAX_SAMPLES];
  bit case_timed = 1'b0;

  task automatic load_case(string name);
    string folder;
    int handle;
    folder = {case_root, name, "/"};
    case_name = name;
    foreach (case_info[i]) case_info[i] = '0;
    handle = $fopen({folder, "info.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: case file %sinfo.hex is missing", folder);
      $fatal(1, "missing case");
    end
    $fclose(handle);
    $readmemh({folder, "info.hex"}, case_info);
    case_sample_count = int'(case_info[0]);
    case_event_count = int'(case_info[1]);
    case_setup_count = int'(case_info[2]);
    if (case_sample_count < 1 || case_sample_count > MAX_SAMPLES || case_event_count < 1 ||
        case_event_count > MAX_EVENTS || case_setup_count >= case_event_count) begin
      $display("BENCH FAIL: case %s has %0d samples, %0d events and %0d set-up events, outside the bench's limits",
               name, case_sample_count, case_event_count, case_setup_count);
      $fatal(1, "case size");
    end
    // Mark the last entries with values that no file holds (flag bit 3, op 0) to catch short files.
    case_samples[case_sample_count - 1] = '1;
    case_expect[case_sample_count - 1] = '1;
    case_events[case_event_count - 1] = '1;
    $readmemh({folder, "samples.hex"}, case_samples, 0, case_sample_count - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_sample_count - 1);
    $readmemh({folder, "events.hex"}, case_events, 0, case_event_count - 1);
    if ($isunknown(case_samples[case_sample_count - 1]) || case_samples[case_sample_count - 1][195] ||
        $isunknown(case_expect[case_sample_count - 1]) || case_expect[case_sample_count - 1] == '1 ||
        $isunknown(case_events[case_event_count - 1]) || case_events[case_event_count - 1][119:112] == 8'hFF) begin
      $display("BENCH FAIL: case %s files are shorter than info.hex says", name);
      $fatal(1, "case files");
    end
    if (case_events[case_setup_count][119:112] != OP_START) begin
      $display("BENCH FAIL: case %s has no start event after its %0d set-up events", name, case_setup_count);
      $fatal(1, "case start");
    end
    load_gaps(folder);
    if (case_timed) $display("case %s: %0d samples, %0d events, own sample timing", name, case_sample_count, case_event_count);
    else $display("case %s: %0d samples, %0d events", name, case_sample_count, case_event_count);
  endtask

  task automatic load_gaps(string folder);
    int handle;
    string fault;
    handle = $fopen({folder, "gaps.hex"}, "r");
    case_timed = handle != 0;
    if (!case_timed) return;
    $fclose(handle);

    // no gap is 255 cycles, so a short file keeps the marker
    case_gaps[case_sample_count - 1] = 8'hFF;
    $readmemh({folder, "gaps.hex"}, case_gaps, 0, case_sample_count - 1);
    if (case_gaps[case_sample_count - 1] == 8'hFF || case_gaps[0] != 8'h00) begin
      $display("BENCH FAIL: case %s: gaps.hex is shorter than the case or does not start with 0", case_name);
      $fatal(1, "case gaps");
    end

    // refuse a case whose timing the interface does not allow
    fault = case_timing_fault();
    if (fault != "") begin
      $display("BENCH FAIL: case %s breaks the sample timing: %s", case_name, fault);
      $fatal(1, "case timing");
    end
  endtask

  // the first sample that breaks the rules of the antenna streams, or ""
  function automatic string case_timing_fault();
    int unsigned time_now;
    int unsigned last;
    bit seen;
    int offset;
    int low;
    int high;
    time_now = 0;
    seen = 1'b0;
    low = 0;
    high = 0;
    for (int k = 0; k < case_sample_count; k++) begin
      time_now += int'(case_gaps[k]);
      if (case_samples[k][194]) continue;
      offset = int'(time_now) - SAMPLE_INTERVAL * k;
      if (!seen) begin
        low = offset;
        high = offset;
      end else if (time_now - last < SAMPLE_GAP_MIN) begin
        return $sformatf("sample %0d comes %0d cycles after the previous one", k, time_now - last);
      end
      seen = 1'b1;
      last = time_now;
      if (offset < low) low = offset;
      if (offset > high) high = offset;
      if (high - low > GRID_SPREAD_MAX) begin
        return $sformatf("sample %0d spreads the offsets from the grid to %0d..%0d cycles", k, low, high);
      end
    end
    return "";
  endfunction

  // cycles from sample 0 to the slot of a sample
  function automatic int unsigned slot_cycles(int sample);
    int unsigned total;
    if (!case_timed) return SAMPLE_INTERVAL * sample;
    total = 0;
    for (int k = 1; k <= sample && k < case_sample_count; k++) total += int'(case_gaps[k]);
    return total;
  endfunction

  // buffer word of every sample, for outputs under CTRL values that the case does not commit
  logic [HELD_BITS-1:0] case_held [MAX_SAMPLES];

  task automatic load_held(string name);
    string path;
    int handle;
    path = {case_root, name, "/held.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: case file %s is missing", path);
      $fatal(1, "missing held words");
    end
    $fclose(handle);
    case_held[case_sample_count - 1] = '1;
    $readmemh(path, case_held, 0, case_sample_count - 1);
    if ($isunknown(case_held[case_sample_count - 1]) || case_held[case_sample_count - 1] == '1) begin
      $display("BENCH FAIL: %s is shorter than the case", path);
      $fatal(1, "held words");
    end
  endtask

  // sample driver and expectation queue

  bit drive_on = 1'b0;
  bit drive_random = 1'b0;
  int drive_gap = 0;
  int drive_next = 0;
  int drive_end = 0;
  int random_serial = 0;
  int random_end = 0;
  logic [1:0] random_mode = CHECK_NONE;
  bit random_frame_sync = 1'b0;
  int sync_due [4] = '{0, 0, 0, 0};
  int presented = 0;
  int unsigned t0_cycle = 0;
  bit t0_valid = 1'b0;
  logic [1:0] case_mode = CHECK_MODEL;

  // one entry per presented sample, shared by the four antennas
  int unsigned queue_cycle [RING];
  int queue_index [RING];
  logic [1:0] queue_mode [RING];
  logic [191:0] queue_data [RING];
  logic [3:0] queue_sync [RING];
  bit queue_drop_ok [RING];
  int queue_tail = 0;
  int queue_head [4] = '{0, 0, 0, 0};

  bit core_window = 1'b0;

  // CTRL commits that the bench makes while a model case runs, whose expectations
  // cancel at every antenna. Each output is compared with the model where its antenna
  // cancels and with its input where it passes.
  localparam int MAX_COMMITS = 64;
  localparam realtime NEVER = 1.0e18;
  bit antenna_control = 1'b0;
  logic [3:0] antenna_start = 4'hF;
  int commit_count = 0;
  bit commit_armed = 1'b0;
  realtime commit_setup [MAX_COMMITS];
  realtime commit_ready [MAX_COMMITS];
  logic [3:0] commit_old [MAX_COMMITS];
  logic [3:0] commit_new [MAX_COMMITS];
  int commit_last_old [MAX_COMMITS];
  int commit_first_new [MAX_COMMITS];
  int commit_between [MAX_COMMITS];
  realtime queue_time [RING];
  logic [3:0] queue_old_seen [RING];
  logic [3:0] queue_new_seen [RING];

  // Scale commits. A sample can show the old setting, the new enables with the old
  // scale, or the new setting; bit 0, 1 and 2 of its states say which fit every antenna.
  localparam int SCALE_WINDOW = 16;
  bit scale_control = 1'b0;
  logic [31:0] scale_start = '0;
  logic [31:0] commit_ctrl [MAX_COMMITS];
  int commit_seen [MAX_COMMITS];
  logic [2:0] commit_states [MAX_COMMITS][SCALE_WINDOW];
  int commit_sample [MAX_COMMITS][SCALE_WINDOW];
  realtime commit_presented [MAX_COMMITS][SCALE_WINDOW];
  logic [2:0] queue_states [RING];
  bit queue_antenna_failed [RING];

  // Random samples in a pattern of 40 gaps: a run of slow gaps and one of 15 + extra,
  // a run as long of fast gaps and one of 15 - extra, then gaps of 15. The offsets from
  // the grid then spread over count (15 - fast) + extra cycles.
  bit timing_pattern = 1'b0;
  int timing_fast = 8;
  int timing_count = 8;
  int timing_extra = 4;

  function automatic int pattern_gap(int serial);
    int position;
    position = (serial - 1) % 40;
    if (position < timing_count) return 2 * SAMPLE_INTERVAL - timing_fast;
    if (position == timing_count) return SAMPLE_INTERVAL + timing_extra;
    if (position < 2 * timing_count + 1) return timing_fast;
    if (position == 2 * timing_count + 1) return SAMPLE_INTERVAL - timing_extra;
    return SAMPLE_INTERVAL;
  endfunction

  // Each stream of samples is held to the interface's timing: at least 8 cycles between
  // samples, and every sample within 30 cycles of a 15-cycle grid. The grid is anchored
  // where the stream starts, so the offsets may spread over at most 60 cycles.
  bit stream_open = 1'b0;
  bit stream_random = 1'b0;
  int stream_first_slot = 0;
  int unsigned stream_first_cycle = 0;
  int unsigned stream_last_cycle = 0;
  int stream_low = 0;
  int stream_high = 0;

  task automatic note_sample_time(int slot, bit from_random);
    int offset;
    int gap;
    timing_samples++;
    if (!stream_open || stream_random != from_random) begin
      stream_open = 1'b1;
      stream_random = from_random;
      stream_first_slot = slot;
      stream_first_cycle = cycle;
      stream_last_cycle = cycle;
      stream_low = 0;
      stream_high = 0;
      return;
    end
    gap = int'(cycle - stream_last_cycle);
    stream_last_cycle = cycle;
    if (timing_gap_min == 0 || gap < timing_gap_min) timing_gap_min = gap;
    offset = int'(cycle - stream_first_cycle) - SAMPLE_INTERVAL * (slot - stream_first_slot);
    if (offset < stream_low) stream_low = offset;
    if (offset > stream_high) stream_high = offset;
    if (stream_high - stream_low > timing_spread_max) timing_spread_max = stream_high - stream_low;
    if (gap < SAMPLE_GAP_MIN) begin
      fail($sformatf("sample timing: sample %0d follows the previous one after %0d cycles, under %0d",
                     slot, gap, SAMPLE_GAP_MIN));
      $fatal(1, "sample timing");
    end
    if (stream_high - stream_low > GRID_SPREAD_MAX) begin
      fail($sformatf("sample timing: sample %0d spreads the offsets from the grid to %0d..%0d cycles, over %0d",
                     slot, stream_low, stream_high, GRID_SPREAD_MAX));
      $fatal(1, "sample timing");
    end
  endtask

  task automatic push_sample(int index, logic [1:0] mode, logic [191:0] data, logic [3:0] sync, logic frame);
    int slot;
    note_sample_time(index, drive_random);
    slot = queue_tail % RING;
    for (int k = 0; k < 4; k++) begin
      fe_i[k] <= data[48*k +: 24];
      fe_q[k] <= data[48*k+24 +: 24];
    end
    fe_valid <= 4'hF;
    fe_sync <= sync;
    fe_frame_sync <= frame;
    queue_cycle[slot] = cycle;
    queue_index[slot] = index;
    queue_mode[slot] = mode;
    queue_data[slot] = data;
    queue_sync[slot] = sync;
    queue_drop_ok[slot] = core_window;
    queue_time[slot] = $realtime;
    queue_old_seen[slot] = 4'h0;
    queue_new_seen[slot] = 4'h0;
    queue_states[slot] = 3'b111;
    queue_antenna_failed[slot] = 1'b0;
    queue_tail = queue_tail + 1;
  endtask

  always @(posedge clk) begin
    logic [SAMPLE_BITS-1:0] line;
    logic [191:0] data;
    logic [3:0] sync;
    fe_valid <= 4'h0;
    fe_sync <= 4'h0;
    fe_frame_sync <= 1'b0;
    if (!drive_on) stream_open = 1'b0;
    if (drive_on) begin
      if (drive_gap == 0) begin
        drive_gap = SAMPLE_INTERVAL - 1;
        if (drive_random) begin
          if (random_end == 0 || random_serial < random_end) begin
            for (int w = 0; w < 6; w++) data[32*w +: 32] = random_word();
            sync = random_frame_sync ? 4'hF : 4'h0;
            // Flag every other sample, so that each flag meets a nonzero index.
            for (int k = 0; k < 4; k++) begin
              if (random_serial % 2 == 1 && sync_due[k] > 0) begin
                sync[k] = 1'b1;
                sync_due[k]--;
              end
            end
            push_sample(random_serial, random_mode, data, sync, random_frame_sync);
            random_frame_sync = 1'b0;
            random_serial = random_serial + 1;
            if (timing_pattern) drive_gap = pattern_gap(random_serial) - 1;
          end
        end else if (drive_next < drive_end) begin
          line = case_samples[drive_next];
          if (drive_next == 0) begin
            t0_cycle = cycle;
            t0_valid = 1'b1;
          end
          if (!line[194]) begin
            for (int k = 0; k < 4; k++) sync[k] = line[192] | line[196 + k];
            push_sample(drive_next, case_mode, line[191:0], sync, line[193]);
          end
          drive_next = drive_next + 1;
          presented = drive_next;
          if (case_timed && drive_next < drive_end) drive_gap = int'(case_gaps[drive_next]) - 1;
        end
      end else begin
        drive_gap = drive_gap - 1;
      end
    end
  end

  // output monitor

  int latency = -1;
  int first_serial_after_reset = -1;
  bit watch_first_serial = 1'b0;

  function automatic string signed_text(logic [23:0] value);
    return $sformatf("%0d (0x%06h)", $signed(value), value);
  endfunction

  task automatic report_mismatch(int antenna, int index, logic [1:0] mode, logic [23:0] want_i, logic [23:0] want_q);
    fail($sformatf("%s sample %0d antenna %0d: expected I %s Q %s, seen I %s Q %s",
                   mode == CHECK_MODEL ? "model" : "pass-through", index, antenna,
                   signed_text(want_i), signed_text(want_q), signed_text(dm_i[antenna]), signed_text(dm_q[antenna])));
  endtask

  // last logged commit whose setup phase began at or before the time, or -1
  function automatic int commit_at(realtime at);
    for (int i = commit_count - 1; i >= 0; i--) begin
      if (commit_setup[i] <= at) return i;
    end
    return -1;
  endfunction

  // A sample presented before a commit's setup phase must see the old setting, one
  // presented after PREADY rose the new one. In between either, but every antenna
  // must switch at the same sample.
  task automatic judge_antenna(int antenna, int slot);
    logic [EXPECT_BITS-1:0] want;
    logic [47:0] model_value;
    logic [47:0] input_value;
    logic [47:0] seen;
    bit known;
    bit as_model;
    bit as_input;
    bit old_on;
    bit new_on;
    int commit;
    int index;
    index = queue_index[slot];
    want = case_expect[index];
    model_value = want[48*antenna +: 48];
    input_value = queue_data[slot][48*antenna +: 48];
    seen = {dm_q[antenna], dm_i[antenna]};
    known = want[192 + antenna];
    as_model = known && seen === model_value;
    as_input = seen === input_value;

    // settings before and after the sample
    commit = commit_at(queue_time[slot]);
    if (commit < 0) begin
      old_on = antenna_start[antenna];
      new_on = old_on;
    end else if (queue_time[slot] > commit_ready[commit]) begin
      old_on = commit_new[commit][antenna];
      new_on = old_on;
    end else begin
      old_on = commit_old[commit][antenna];
      new_on = commit_new[commit][antenna];
    end

    if (old_on == new_on) begin
      if (new_on && known) begin
        sample_checks++;
        if (!as_model) report_mismatch(antenna, index, CHECK_MODEL, model_value[23:0], model_value[47:24]);
      end else if (!new_on) begin
        sample_checks++;
        if (!as_input) report_mismatch(antenna, index, CHECK_PASS, input_value[23:0], input_value[47:24]);
      end
    end else if (known) begin
      sample_checks++;
      if (!as_model && !as_input) begin
        fail($sformatf("sample %0d antenna %0d inside commit %0d: I %s Q %s is neither the model's nor the input",
                       index, antenna, commit, signed_text(seen[23:0]), signed_text(seen[47:24])));
      end else if (model_value != input_value) begin
        if (as_model == new_on) queue_new_seen[slot][antenna] = 1'b1;
        else queue_old_seen[slot][antenna] = 1'b1;
      end
    end
  endtask

  // one sample inside a commit: all antennas on one setting, and the switch kept in order
  task automatic judge_switch(int slot);
    int commit;
    int index;
    index = queue_index[slot];
    commit = commit_at(queue_time[slot]);
    if (commit < 0 || queue_time[slot] > commit_ready[commit]) return;
    commit_between[commit]++;
    if (queue_old_seen[slot] != 0 && queue_new_seen[slot] != 0) begin
      fail($sformatf("sample %0d inside commit %0d: antennas %b show the new setting and antennas %b the old one",
                     index, commit, queue_new_seen[slot], queue_old_seen[slot]));
    end
    if (queue_new_seen[slot] != 0 && (commit_first_new[commit] < 0 || index < commit_first_new[commit])) begin
      commit_first_new[commit] = index;
    end
    if (queue_old_seen[slot] != 0 && index > commit_last_old[commit]) commit_last_old[commit] = index;
  endtask

  function automatic logic [23:0] saturate(longint value);
    if (value > 64'sd8388607) return 24'h7F_FFFF;
    if (value < -64'sd8388608) return 24'h80_0000;
    return value[23:0];
  endfunction

  // cleaned sample of one antenna, sat(in - (held << scale), 24), or the input where it passes
  function automatic logic [47:0] readout(logic [47:0] sample, logic [31:0] held, bit cancel, logic [3:0] scale);
    longint value_i;
    longint value_q;
    if (!cancel) return sample;
    value_i = longint'($signed(sample[23:0])) - (longint'($signed(held[15:0])) <<< scale);
    value_q = longint'($signed(sample[47:24])) - (longint'($signed(held[31:16])) <<< scale);
    return {saturate(value_q), saturate(value_i)};
  endfunction

  function automatic logic [31:0] ctrl_before(int commit);
    return (commit <= 0) ? scale_start : commit_ctrl[commit - 1];
  endfunction

  function automatic logic [31:0] ctrl_after(int commit);
    return (commit < 0) ? scale_start : commit_ctrl[commit];
  endfunction

  // settings that one antenna's output fits, for the commit whose setup phase came last
  task automatic judge_scale(int antenna, int slot);
    logic [HELD_BITS-1:0] word;
    logic [31:0] held;
    logic [47:0] sample;
    logic [47:0] seen;
    logic [47:0] old_value;
    logic [47:0] mixed_value;
    logic [47:0] new_value;
    logic [EXPECT_BITS-1:0] want;
    logic [31:0] ctrl_old;
    logic [31:0] ctrl_new;
    logic [2:0] states;
    int commit;
    int index;
    index = queue_index[slot];
    word = case_held[index];
    if (!word[128 + antenna]) return;
    held = word[32*antenna +: 32];
    sample = queue_data[slot][48*antenna +: 48];
    seen = {dm_q[antenna], dm_i[antenna]};
    commit = commit_at(queue_time[slot]);
    ctrl_old = ctrl_before(commit);
    ctrl_new = ctrl_after(commit);
    old_value = readout(sample, held, cancelling(ctrl_old)[antenna], ctrl_old[7:4]);
    mixed_value = readout(sample, held, cancelling(ctrl_new)[antenna], ctrl_old[7:4]);
    new_value = readout(sample, held, cancelling(ctrl_new)[antenna], ctrl_new[7:4]);

    // the buffer words must give the case's own expectation before the first commit
    want = case_expect[index];
    if (commit < 0 && want[192 + antenna] && want[48*antenna +: 48] !== old_value) begin
      fail($sformatf("sample %0d antenna %0d: held.hex gives I %s Q %s, expect.hex I %s Q %s", index, antenna,
                     signed_text(old_value[23:0]), signed_text(old_value[47:24]),
                     signed_text(want[48*antenna +: 24]), signed_text(want[48*antenna+24 +: 24])));
    end

    sample_checks++;
    states = {seen === new_value, seen === mixed_value, seen === old_value};
    queue_states[slot] &= states;
    if (states == 0) begin
      queue_antenna_failed[slot] = 1'b1;
      fail($sformatf("sample %0d antenna %0d after commit %0d: I %s Q %s, expected I %s Q %s (old setting), I %s (new enables, old scale) or I %s (new setting)",
                     index, antenna, commit, signed_text(seen[23:0]), signed_text(seen[47:24]),
                     signed_text(old_value[23:0]), signed_text(old_value[47:24]),
                     signed_text(mixed_value[23:0]), signed_text(new_value[23:0])));
    end
  endtask

  // one setting for every antenna; keep the first samples after each setup phase for the report
  task automatic judge_scale_sample(int slot);
    logic [2:0] states;
    int commit;
    int index;
    int seen;
    index = queue_index[slot];
    states = queue_states[slot];
    commit = commit_at(queue_time[slot]);
    if (states == 0 && !queue_antenna_failed[slot]) begin
      fail($sformatf("sample %0d after commit %0d: the antennas show different settings", index, commit));
    end
    if (commit < 0) begin
      if (!states[0] && !queue_antenna_failed[slot]) fail($sformatf("sample %0d before the first commit is not on the start setting", index));
      return;
    end
    seen = commit_seen[commit];
    commit_seen[commit] = seen + 1;
    if (seen < SCALE_WINDOW) begin
      commit_states[commit][seen] = states;
      commit_sample[commit][seen] = index;
      commit_presented[commit][seen] = queue_time[slot];
    end else if (!states[2] && states != 0) begin
      fail($sformatf("sample %0d, %0d samples after the setup phase of commit %0d, is not on the new setting",
                     index, seen, commit));
    end
  endtask

  // The first sample with the new enables comes after the setup phase and no later than the
  // first sample after PREADY. Only that sample may keep the old scale.
  task automatic report_scale_commits();
    int count;
    int after_ready;
    int fits;
    int first_fit;
    int last_fit;
    int lagged;
    int prompt;
    bit ok;
    string states_text;
    string scale_text;
    lagged = 0;
    prompt = 0;
    for (int c = 0; c < commit_count; c++) begin
      register_checks++;
      count = (commit_seen[c] < SCALE_WINDOW) ? commit_seen[c] : SCALE_WINDOW;
      after_ready = count;
      for (int j = count - 1; j >= 0; j--) if (commit_presented[c][j] > commit_ready[c]) after_ready = j;
      if (after_ready >= count) begin
        fail($sformatf("scale commit %0d: no sample presented after PREADY to judge", c));
        continue;
      end
      states_text = "";
      for (int j = 0; j < count && j <= after_ready + 2; j++) states_text = {states_text, $sformatf(" %03b", commit_states[c][j])};

      // every first sample with the new enables that the states allow
      fits = 0;
      first_fit = -1;
      last_fit = -1;
      scale_text = "";
      for (int f = 0; f <= after_ready; f++) begin
        ok = commit_states[c][f][1] || commit_states[c][f][2];
        for (int j = 0; j < f; j++) ok = ok && commit_states[c][j][0];
        for (int j = f + 1; j < count; j++) ok = ok && commit_states[c][j][2];
        if (ok) begin
          fits++;
          if (first_fit < 0) first_fit = f;
          last_fit = f;
        end
      end
      if (fits == 0) begin
        fail($sformatf("scale commit %0d (CTRL 0x%03h to 0x%03h): no first sample with the new enables fits; states from the setup phase (new, new enables with old scale, old):%s",
                       c, ctrl_before(c) & 32'hFFF, commit_ctrl[c] & 32'hFFF, states_text));
        continue;
      end
      if (fits == 1 && commit_states[c][first_fit] == 3'b010) begin
        scale_text = "old scale on it";
        lagged++;
      end else if (fits == 1 && commit_states[c][first_fit] == 3'b100) begin
        scale_text = "new scale on it";
        prompt++;
      end else begin
        scale_text = "scale not told apart";
      end
      $display("scale commit %0d: CTRL 0x%03h to 0x%03h, PREADY %0.1f clk cycles after the setup phase, first sample with the new enables %0d to %0d, presented %0.1f clk cycles after PREADY, %s; states:%s",
               c, ctrl_before(c) & 32'hFFF, commit_ctrl[c] & 32'hFFF, (commit_ready[c] - commit_setup[c]) / clk_period,
               commit_sample[c][first_fit], commit_sample[c][last_fit],
               (commit_presented[c][first_fit] - commit_ready[c]) / clk_period, scale_text, states_text);
    end
    $display("scale commits: %0d, old scale on the first new sample in %0d, new scale on it in %0d", commit_count, lagged, prompt);
  endtask

  // judge no output before the core reset has acted, since the design may start in any state
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    int slot;
    int age;
    int limit;
    logic [EXPECT_BITS-1:0] want;
    for (int k = 0; k < 4; k++) begin

      // check one output against its sample
      if (core_reset_seen && dm_valid[k] === 1'b1) begin
        if (queue_head[k] == queue_tail) begin
          fail($sformatf("antenna %0d gave an output with no sample presented", k));
        end else begin
          slot = queue_head[k] % RING;
          age = int'(cycle) - 1 - int'(queue_cycle[slot]);
          if (latency < 0) begin
            if (age < 1 || age > LATENCY_LIMIT) fail($sformatf("antenna %0d first output after %0d cycles", k, age));
            latency = age;
            $display("latency: %0d cycles from fe to dm", latency);
          end else if (age != latency) begin
            fail($sformatf("sample %0d antenna %0d came out after %0d cycles instead of %0d",
                           queue_index[slot], k, age, latency));
          end
          if ($isunknown({dm_i[k], dm_q[k]})) begin
            fail($sformatf("sample %0d antenna %0d output is unknown", queue_index[slot], k));
          end
          if (dm_sync[k] !== queue_sync[slot][k]) begin
            fail($sformatf("sample %0d antenna %0d: dm_sync %b, fe_sync was %b",
                           queue_index[slot], k, dm_sync[k], queue_sync[slot][k]));
          end
          if (queue_mode[slot] == CHECK_MODEL && scale_control) begin
            judge_scale(k, slot);
            if (k == 3) judge_scale_sample(slot);
          end else if (queue_mode[slot] == CHECK_MODEL && antenna_control) begin
            judge_antenna(k, slot);
            if (k == 3) judge_switch(slot);
          end else if (queue_mode[slot] == CHECK_MODEL) begin
            want = case_expect[queue_index[slot]];
            if (want[192 + k]) begin
              sample_checks++;
              if (dm_i[k] !== want[48*k +: 24] || dm_q[k] !== want[48*k+24 +: 24]) begin
                report_mismatch(k, queue_index[slot], CHECK_MODEL, want[48*k +: 24], want[48*k+24 +: 24]);
              end
            end
          end else if (queue_mode[slot] == CHECK_PASS) begin
            sample_checks++;
            if (dm_i[k] !== queue_data[slot][48*k +: 24] || dm_q[k] !== queue_data[slot][48*k+24 +: 24]) begin
              report_mismatch(k, queue_index[slot], CHECK_PASS, queue_data[slot][48*k +: 24],
                              queue_data[slot][48*k+24 +: 24]);
            end
          end
          if (k == 0 && watch_first_serial && drive_random) begin
            first_serial_after_reset = queue_index[slot];
            watch_first_serial = 1'b0;
          end
          queue_head[k]++;
        end
      end

      // samples that never came out
      limit = (latency < 0) ? LATENCY_LIMIT : latency;
      while (queue_head[k] != queue_tail &&
             int'(cycle) - 1 - int'(queue_cycle[queue_head[k] % RING]) > limit) begin
        slot = queue_head[k] % RING;
        if (!(queue_drop_ok[slot] || core_window)) begin
          fail($sformatf("sample %0d antenna %0d presented at cycle %0d never came out",
                         queue_index[slot], k, queue_cycle[slot]));
        end
        queue_head[k]++;
      end
    end
  end

  // reset and handshake checks at the ports

  bit core_low_last = 1'b0;
  int unsigned core_low_edges = 0;
  int unsigned core_release_cycle = 0;
  bit dec_ready_due = 1'b0;
  int unsigned core_resets = 0;

  // The first reset is judged only from its third edge, because a netlist that starts
  // from a random state sees no reset edge at time zero and resets at the first clock edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_low_last) begin
        core_resets++;
        core_low_edges = 0;
      end
      core_low_edges++;
      core_low_last = 1'b1;
      core_window = 1'b1;
      dec_ready_due = 1'b0;
      if (core_low_edges >= 3) core_reset_seen = 1'b1;
      if (core_reset_seen) begin
        if (dec_ready !== 1'b0) fail($sformatf("dec_ready is %b while rst_n is low", dec_ready));
        if (dm_valid !== 4'h0) fail($sformatf("dm valid is %b while rst_n is low", dm_valid));
        if (dm_sync !== 4'h0) fail($sformatf("dm sync is %b while rst_n is low", dm_sync));
      end
    end else begin
      if (core_low_last) core_release_cycle = cycle;
      core_low_last = 1'b0;
      if (core_window && cycle >= core_release_cycle + RESET_GRACE + LATENCY_LIMIT) core_window = 1'b0;
      if (core_reset_seen && cycle >= core_release_cycle + RESET_GRACE) dec_ready_due = 1'b1;
      if (dec_ready_due && dec_ready !== 1'b1) fail($sformatf("dec_ready is %b with the core out of reset", dec_ready));
    end
    if (core_reset_seen && $isunknown({dec_ready, dm_valid, dm_sync})) begin
      fail($sformatf("unknown control output: dec_ready %b dm_valid %b dm_sync %b", dec_ready, dm_valid, dm_sync));
    end
  end

  bit apb_reset_seen = 1'b0;
  int unsigned apb_resets = 0;
  int unsigned apb_low_edges = 0;
  bit apb_low_last = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (!apb_low_last) begin
        apb_resets++;
        apb_low_edges = 0;
      end
      apb_low_edges++;
      apb_low_last = 1'b1;
      if (apb_low_edges >= 3) apb_reset_seen = 1'b1;
      if (apb_reset_seen && apb_irq !== 1'b0) fail($sformatf("apb_irq is %b while presetn is low", apb_irq));
    end else begin
      apb_low_last = 1'b0;
    end
    if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr, apb_irq})) begin
      fail($sformatf("unknown APB output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
    end
  end

  // The bench holds the APB signals stable through an access; this checks the completion side.
  property completion_known;
    @(posedge pclk) disable iff (!presetn) (apb_psel && apb_penable && apb_pready) |-> !$isunknown(apb_pslverr);
  endproperty
  assert property (completion_known) else $error("PSLVERR unknown at the end of an APB access");

  // bus helpers

  bit bus_busy = 1'b0;

  // shadows of what the case wrote, used by the reset runs
  logic [31:0] written_value [1024];
  bit written_valid [1024];
  logic [7:0] table_address = '0;
  logic [31:0] table_low = '0;
  logic [63:0] table_value [256];
  bit table_valid [256];

  // figure snapshots read by the case
  int figure_pairs = 0;
  logic [31:0] first_jobs = '0;
  logic [31:0] first_busy = '0;
  logic [31:0] last_jobs = '0;
  logic [31:0] last_busy = '0;
  logic [31:0] pending_jobs = '0;
  bit pending_jobs_valid = 1'b0;
  logic [31:0] last_rtt = '0;
  logic [31:0] earlier_rtt = '0;
  bit rtt_valid = 1'b0;
  logic [31:0] last_lead_min = 32'h7F;
  bit lead_min_valid = 1'b0;
  logic [31:0] irq_enable = '0;
  int lead_low = 8;
  int lead_high = 48;

  // step timing of one list from the model: the busy cycle of each job's issue in a step
  logic [31:0] step_words [48];
  int step_paths [8];
  int step_jobs = 0;
  int step_cycles = 0;
  int step_issue [36];

  task automatic load_steps(string name);
    string path;
    int handle;
    path = {case_root, "steps/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: step timing file %s is missing", path);
      $fatal(1, "missing step timing");
    end
    $fclose(handle);
    foreach (step_words[i]) step_words[i] = '1;
    $readmemh(path, step_words);
    step_jobs = int'(step_words[8]);
    step_cycles = int'(step_words[9]);
    if (step_jobs < 1 || step_jobs > 36 || $isunknown(step_words[9 + step_jobs]) ||
        step_cycles != int'(step_words[9 + step_jobs])) begin
      $display("BENCH FAIL: step timing file %s is short or inconsistent", path);
      $fatal(1, "step timing file");
    end
    for (int u = 0; u < 8; u++) step_paths[u] = int'(step_words[u]);
    for (int k = 0; k < 36; k++) step_issue[k] = (k < step_jobs) ? int'(step_words[10 + k]) : 0;
    $display("step timing %s: %0d jobs in %0d busy cycles a step", name, step_jobs, step_cycles);
  endtask

  // Every step since the core reset ran the loaded list. The job count lags the busy
  // count by one cycle, so a snapshot inside a step may miss the job of its last cycle.
  task automatic check_step_busy(string what, logic [31:0] jobs, logic [31:0] busy);
    longint steps;
    int rest;
    longint low;
    longint high;
    register_checks++;
    if (step_jobs == 0) begin
      fail($sformatf("%s: no step timing loaded", what));
      return;
    end
    steps = longint'(jobs) / step_jobs;
    rest = int'(longint'(jobs) % step_jobs);
    low = steps * step_cycles + ((rest > 0) ? step_issue[rest - 1] : 0) - 1;
    high = steps * step_cycles + step_issue[rest] + 1;
    if (longint'(busy) < low || longint'(busy) > high) begin
      fail($sformatf("%s: %0d jobs in %0d busy cycles, the model gives %0d to %0d at %0d cycles a step",
                     what, jobs, busy, low, high, step_cycles));
    end else begin
      $display("%s: %0d jobs in %0d busy cycles, as the model's %0d cycles a step", what, jobs, busy, step_cycles);
    end
  endtask

  task automatic bus(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error, output logic done);
    wait (!bus_busy);
    bus_busy = 1'b1;
    host.transfer(write, addr, wdata, rdata, error, done);
    bus_busy = 1'b0;
  endtask

  task automatic note_write(logic [11:0] addr, logic [31:0] data);
    written_value[addr[11:2]] = data;
    written_valid[addr[11:2]] = 1'b1;
    if (addr == REG_PT_ADDR) table_address = data[7:0];
    if (addr == REG_PT_DATA_LO) table_low = data;
    if (addr == REG_PT_DATA_HI) begin
      table_value[table_address] = {data, table_low};
      table_valid[table_address] = 1'b1;
    end
    if (addr == REG_IRQ_EN) irq_enable = data;
    if (addr == REG_LEAD) begin
      lead_low = int'(data[5:0]);
      lead_high = int'(data[13:8]);
    end
  endtask

  // write that must complete with the given PSLVERR
  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic want_error, string what);
    logic [31:0] rdata;
    logic error;
    logic done;
    bus(1'b1, addr, data, rdata, error, done);
    register_checks++;
    if (!done) fail($sformatf("%s: write of 0x%03h was abandoned", what, addr));
    else if (error !== want_error) fail($sformatf("%s: write of 0x%08h to 0x%03h ended with PSLVERR %b, expected %b",
                                                  what, data, addr, error, want_error));
    else if (!error) note_write(addr, data);
  endtask

  // read that must complete with the given PSLVERR and, where mask is set, the given data
  task automatic read_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, logic want_error,
                             string what, output logic [31:0] value);
    logic error;
    logic done;
    bus(1'b0, addr, '0, value, error, done);
    register_checks++;
    if (!done) fail($sformatf("%s: read of 0x%03h was abandoned", what, addr));
    else if (error !== want_error) fail($sformatf("%s: read of 0x%03h ended with PSLVERR %b, expected %b",
                                                  what, addr, error, want_error));
    else if ((value & mask) !== (want & mask)) fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                                             what, addr, value, want, mask));
    if (addr == REG_IRQ_STATUS && done && !error && |(value & irq_enable) && apb_irq !== 1'b1) begin
      fail($sformatf("%s: IRQ_STATUS 0x%02h with IRQ_EN 0x%02h but apb_irq is %b", what, value, irq_enable, apb_irq));
    end
  endtask

  task automatic read_value(logic [11:0] addr, string what, output logic [31:0] value);
    read_expect(addr, '0, '0, 1'b0, what, value);
  endtask

  // poll STATUS until (STATUS & mask) == want
  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int reads, string what);
    logic [31:0] value;
    logic error;
    logic done;
    for (int n = 0; n < reads; n++) begin
      bus(1'b0, REG_STATUS, '0, value, error, done);
      if (done && !error && (value & mask) == want) begin
        register_checks++;
        return;
      end
    end
    fail($sformatf("%s: STATUS stayed at 0x%02h, waiting for 0x%02h under mask 0x%02h", what, value, want, mask));
  endtask

  task automatic wait_idle(string what);
    wait_status(32'h7, 32'h0, 4000, what);
  endtask

  // After a core reset STATUS must stay busy or in reset until the clear is done, then stay
  // idle: a host that sees it idle goes on with table accesses at once.
  task automatic wait_settled(string what);
    logic [31:0] value;
    logic error;
    logic done;
    int unsigned idle_cycle;
    int idle_reads;
    idle_reads = 0;
    idle_cycle = 0;
    for (int n = 0; n < 4000 && idle_reads < 8; n++) begin
      bus(1'b0, REG_STATUS, '0, value, error, done);
      if (!done || error) begin
        fail($sformatf("%s: STATUS read ended with PSLVERR %b done %b", what, error, done));
        return;
      end
      if (value[2:0] == 3'b000) begin
        if (idle_reads == 0) idle_cycle = cycle;
        idle_reads++;
      end else if (idle_reads > 0) begin
        fail($sformatf("%s: STATUS was idle at cycle %0d, then 0x%02h at cycle %0d", what, idle_cycle, value, cycle));
        return;
      end
    end
    register_checks++;
    if (idle_reads < 8) fail($sformatf("%s: STATUS stayed at 0x%02h", what, value));
  endtask

  task automatic dec_send(logic [31:0] word);
    int unsigned waited;
    waited = 0;
    @(posedge clk);
    dec_data <= word;
    dec_valid <= 1'b1;
    forever begin
      @(posedge clk);
      if (dec_ready === 1'b1) break;
      waited++;
      if (waited > 200000) begin
        $display("BENCH FAIL: decoder word 0x%08h not taken in %0d cycles", word, waited);
        $fatal(1, "decoder hang");
      end
    end
    dec_valid <= 1'b0;
    decoder_words++;
  endtask

  // case events

  localparam int PLAY_ALL = 0;
  localparam int PLAY_DECODER_ONLY = 1;
  localparam int PLAY_SKIP_SETTINGS = 2;
  localparam int PLAY_NO_COMMIT = 3;
  localparam int PLAY_KEEP_CTRL = 4;
  localparam int PLAY_NO_READS = 5;

  int event_next = 0;

  function automatic int trailing_zeros(logic [31:0] value);
    for (int b = 0; b < 32; b++) if (value[b]) return b;
    return 0;
  endfunction

  task automatic note_figure_read(logic [11:0] addr, logic [31:0] value);
    case (addr)
      REG_PERF_JOBS: begin
        pending_jobs = value;
        pending_jobs_valid = 1'b1;
      end
      REG_PERF_BUSY: begin
        if (pending_jobs_valid) begin
          if (figure_pairs == 0) begin
            first_jobs = pending_jobs;
            first_busy = value;
          end
          last_jobs = pending_jobs;
          last_busy = value;
          figure_pairs++;
          pending_jobs_valid = 1'b0;
        end
      end
      REG_RTT: begin
        if (rtt_valid) earlier_rtt = last_rtt;
        last_rtt = value;
        rtt_valid = 1'b1;
      end
      REG_LEAD_MIN: begin
        last_lead_min = value;
        lead_min_valid = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic run_event(int number, int play);
    logic [EVENT_BITS-1:0] line;
    int sample;
    logic [7:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] aux;
    logic [31:0] mask;
    logic [31:0] value;
    logic error;
    logic done;
    string what;
    int unsigned target;
    int field;

    line = case_events[number];
    sample = int'(line[143:120]);
    op = line[119:112];
    addr = line[107:96];
    data = line[95:64];
    aux = line[63:32];
    mask = line[31:0];
    what = $sformatf("event %0d (sample %0d, op %0d)", number, sample, op);

    // wait for the event's sample
    if (number > case_setup_count && op != OP_DEADLINE && op != OP_CORE_RESET) begin
      wait (presented > sample);
    end

    if (play == PLAY_DECODER_ONLY && op != OP_DECODER && op != OP_DEADLINE) begin
      if (op == OP_WRITE && (addr == REG_CMD && data[1:0] != 2'b00 || is_settings_register(addr) ||
                             addr == REG_PT_DATA_HI)) begin
        fail($sformatf("%s changes settings or tables and cannot be skipped", what));
      end
      if (op == OP_CORE_RESET) fail($sformatf("%s is a core reset and cannot be skipped", what));
      return;
    end
    if (play == PLAY_SKIP_SETTINGS && number < case_setup_count && op == OP_WRITE && is_settings_register(addr)) begin
      return;
    end
    if (play == PLAY_KEEP_CTRL && number < case_setup_count && op == OP_WRITE && addr == REG_CTRL) return;

    // Leave out the reads after the start, whose saturation counts assume the case's scale.
    if (play == PLAY_NO_READS && number > case_setup_count && (op == OP_READ || op == OP_RANGE || op == OP_IRQ)) return;

    // Leave out settings commits and the model's reads, which assume the committed settings.
    if (play == PLAY_NO_COMMIT) begin
      if (op == OP_READ || op == OP_RANGE || op == OP_IRQ) return;
      if (op == OP_WRITE && addr == REG_CMD) begin
        data[0] = 1'b0;
        if (data == 0) return;
      end
    end

    case (op)
      OP_WRITE: begin
        write_expect(addr, data, aux[0], what);
      end
      OP_READ: begin
        read_expect(addr, aux, mask, data[0], what, value);
        note_figure_read(addr, value);
      end
      OP_DECODER: begin
        dec_send(data);
      end
      OP_RANGE: begin
        read_expect(addr, '0, '0, 1'b0, what, value);
        note_figure_read(addr, value);
        field = int'((value & mask) >> trailing_zeros(mask));
        if (field < int'(data) || field > int'(aux)) begin
          fail($sformatf("%s: field of 0x%03h is %0d, expected %0d to %0d", what, addr, field, data, aux));
        end
      end
      OP_POLL: begin
        bit matched;
        matched = 1'b0;
        for (int n = 0; n < int'(data) && !matched; n++) begin
          bus(1'b0, addr, '0, value, error, done);
          if (!done || error) fail($sformatf("%s: poll read of 0x%03h ended with PSLVERR %b done %b", what, addr, error, done));
          if ((value & mask) == aux) matched = 1'b1;
        end
        register_checks++;
        if (!matched) fail($sformatf("%s: 0x%03h stayed at 0x%08h after %0d reads, waiting for 0x%08h under 0x%08h",
                                     what, addr, value, data, aux, mask));
      end
      OP_START: ;
      OP_DEADLINE: begin
        if (presented > sample) fail($sformatf("%s: the bench reached the deadline after sample %0d", what, sample));
      end
      OP_CORE_RESET: begin
        target = t0_cycle + slot_cycles(sample) + aux;
        if (!t0_valid || cycle > target) fail($sformatf("%s: core reset at cycle %0d is already past", what, target));
        wait_edge(target);
        rst_n = 1'b0;
        wait_cycles(data);
        rst_n = 1'b1;
      end
      OP_IRQ: begin
        register_checks++;
        if (apb_irq !== data[0]) fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, data[0]));
      end
      default: fail($sformatf("%s: unknown op", what));
    endcase
  endtask

  // play the set-up, then start the samples
  task automatic start_case(int play);
    event_next = 0;
    while (event_next < case_setup_count) begin
      run_event(event_next, play);
      event_next++;
    end
    event_next = case_setup_count + 1;
    wait_cycles(4);
    drive_random = 1'b0;
    drive_next = 0;
    presented = 0;
    t0_valid = 1'b0;
    drive_end = case_sample_count;
    @(posedge clk);
    drive_gap = 0;
    drive_on = 1'b1;
  endtask

  // play events until the samples reach end_sample
  task automatic play_until(int end_sample, int play);
    while (event_next < case_event_count && int'(case_events[event_next][143:120]) < end_sample) begin
      run_event(event_next, play);
      event_next++;
    end
    wait (presented >= end_sample);
  endtask

  // wait until every presented sample has come out
  task automatic drain();
    wait_cycles(LATENCY_LIMIT + SAMPLE_INTERVAL + 4);
    for (int k = 0; k < 4; k++) begin
      if (queue_head[k] != queue_tail) fail($sformatf("antenna %0d: %0d samples still owed", k, queue_tail - queue_head[k]));
    end
  endtask

  task automatic stop_samples();
    drive_on = 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  // resets

  // assert a reset at a random point inside a clock period, hold it for whole periods
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge pclk);
    #(20.0 * real'(random_range(5, 95)) / 100.0);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(20.0 * real'(random_range(5, 95)) / 100.0);
    presetn = 1'b1;
  endtask

  task automatic initial_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN + 8) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN + 4) @(posedge pclk);
        #7.0;
        presetn = 1'b1;
      end
    join
    wait_cycles(RESET_GRACE);
  endtask

  // APB registers after an APB reset
  task automatic check_apb_defaults(string what);
    logic [31:0] value;
    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_LEAD, LEAD_DEFAULT, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_STATUS, 32'h0, 32'h0000_000A, 1'b0, what, value);
    register_checks++;
    if (apb_irq !== 1'b0) fail($sformatf("%s: apb_irq is %b with IRQ_EN at its default", what, apb_irq));
    read_expect(REG_PT_ADDR, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    for (int u = 0; u < 8; u++) begin
      read_expect(REG_USER_CODE + 12'(16 * u), 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
      read_expect(REG_USER_TIMING + 12'(16 * u), 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
      read_expect(REG_USER_GAIN + 12'(16 * u), 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
      read_expect(REG_USER_ENABLE + 12'(16 * u), 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    end
    irq_enable = '0;
  endtask

  // core-side state after a core reset, with no frame sync since
  task automatic check_core_cleared(string what);
    logic [31:0] value;
    read_expect(REG_STATUS, 32'h0, 32'h0000_0017, 1'b0, what, value);
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
    read_expect(REG_CNT_LATE_STEP, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_CNT_LATE_USER, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_CNT_EXCLUDED, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_CNT_LIST, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_CNT_SAT, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_CNT_REALIGN, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_LEAD_MIN, 32'h7F, 32'hFF, 1'b0, what, value);
    read_expect(REG_PERF_JOBS, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_PERF_BUSY, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
  endtask

  // one path-table word through PT_ADDR, PT_DATA_LO and PT_DATA_HI
  task automatic table_write(logic [7:0] addr, logic [63:0] value, string what);
    write_expect(REG_PT_ADDR, {24'h0, addr}, 1'b0, what);
    write_expect(REG_PT_DATA_LO, value[31:0], 1'b0, what);
    write_expect(REG_PT_DATA_HI, value[63:32], 1'b0, what);
  endtask

  task automatic table_read_expect(logic [7:0] addr, logic [63:0] want, string what);
    logic [31:0] value;
    write_expect(REG_PT_ADDR, {24'h0, addr}, 1'b0, what);
    read_expect(REG_PT_DATA_LO, want[31:0], 32'hFFFF_FFFF, 1'b0, what, value);
    read_expect(REG_PT_DATA_HI, want[63:32], 32'hFFFF_FFFF, 1'b0, what, value);
  endtask

  // runs

  // model case from set-up to its last sample
  task automatic run_model_case(string name);
    load_case(name);
    arm_watchdog(40000 + 20 * case_sample_count + 4000 * case_setup_count);
    $display("phase: set-up of %s", name);
    start_case(PLAY_ALL);
    $display("phase: samples of %s", name);
    play_until(case_sample_count, PLAY_ALL);
    while (event_next < case_event_count) begin
      run_event(event_next, PLAY_ALL);
      event_next++;
    end
    stop_samples();
    drain();
  endtask

  // own snapshot for the figures, where the case gives none
  task automatic bench_snapshot(string what);
    logic [31:0] value;
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
    read_value(REG_PERF_JOBS, what, value);
    note_figure_read(REG_PERF_JOBS, value);
    read_value(REG_PERF_BUSY, what, value);
    note_figure_read(REG_PERF_BUSY, value);
    read_value(REG_LEAD_MIN, what, value);
    note_figure_read(REG_LEAD_MIN, value);
    read_value(REG_RTT, what, value);
    note_figure_read(REG_RTT, value);
  endtask

  task automatic run_workload();
    longint unsigned jobs;
    longint unsigned busy;
    longint unsigned updates;
    int rtt_max;
    int rtt_byte;
    int lead;
    bit own_window;

    load_case("workload");
    arm_watchdog(40000 + 20 * case_sample_count + 4000 * case_setup_count);
    $display("phase: set-up of workload");
    start_case(PLAY_ALL);
    $display("phase: samples of workload");

    // Take the bench's own snapshots only when the case reads no busy count.
    own_window = 1'b1;
    for (int n = 0; n < case_event_count; n++) begin
      if ((case_events[n][119:112] == OP_READ || case_events[n][119:112] == OP_RANGE) &&
          case_events[n][107:96] == REG_PERF_BUSY) begin
        own_window = 1'b0;
      end
    end
    if (own_window) begin
      play_until(case_sample_count / 3, PLAY_ALL);
      bench_snapshot("window start");
    end
    play_until(case_sample_count, PLAY_ALL);
    while (event_next < case_event_count) begin
      run_event(event_next, PLAY_ALL);
      event_next++;
    end
    if (own_window) bench_snapshot("window end");
    stop_samples();
    drain();

    // busy cycles of both window snapshots against the model
    load_steps("workload");
    if (figure_pairs >= 2) begin
      check_step_busy("window start", first_jobs, first_busy);
      check_step_busy("window end", last_jobs, last_busy);
    end

    // figures
    $display("phase: figures");
    if (latency < 0) fail("latency_cycles could not be measured: no output");
    else $display("FIGURE latency_cycles %0d", latency);

    if (figure_pairs < 2) begin
      fail("updates_per_chip could not be measured: fewer than two counter snapshots");
    end else begin
      jobs = longint'(last_jobs - first_jobs);
      busy = longint'(last_busy - first_busy);
      $display("window: %0d jobs in %0d busy cycles", jobs, busy);
      if (jobs == 0 || busy == 0) fail("updates_per_chip could not be measured: no jobs or no busy cycles in the window");
      else if (jobs > busy) fail($sformatf("more jobs (%0d) than busy cycles (%0d)", jobs, busy));
      else begin
        updates = (4 * 30 * jobs) / busy;
        $display("FIGURE updates_per_chip %0d", updates);
      end
    end

    if (!rtt_valid) begin
      fail("credit_rtt_cycles could not be measured: RTT was never read");
    end else begin
      rtt_max = 0;
      for (int p = 0; p < 4; p++) begin
        rtt_byte = int'(last_rtt[8*p +: 8]);
        $display("credit round trip, partition %0d: %0d cycles", p, rtt_byte);
        if (rtt_byte == 0) fail($sformatf("no probe has returned from partition %0d", p));
        if (rtt_byte > rtt_max) rtt_max = rtt_byte;
        if (rtt_byte != int'(last_rtt[7:0])) fail($sformatf("partition %0d round trip %0d differs from partition 0", p, rtt_byte));
      end
      if (earlier_rtt != 0 && earlier_rtt != last_rtt) begin
        fail($sformatf("RTT changed from 0x%08h to 0x%08h between snapshots", earlier_rtt, last_rtt));
      end
      if (rtt_max > 0) $display("FIGURE credit_rtt_cycles %0d", rtt_max);
    end

    lead = int'($signed(last_lead_min[7:0]));
    if (!lead_min_valid || last_lead_min[7:0] == 8'h7F) begin
      fail("lead_min_chips could not be measured: no step in the window");
    end else begin
      if (lead > lead_high) fail($sformatf("smallest lead %0d is above L_max %0d", lead, lead_high));
      $display("FIGURE lead_min_chips %0d", lead);
    end
  endtask

  // both resets with no traffic, and the bench's own records cleared
  task automatic quiet_resets();
    stop_samples();
    drain();
    fork
      pulse_core_reset(CORE_RESET_MIN + 4);
      pulse_apb_reset(APB_RESET_MIN + 2);
    join
    wait_settled("after the quiet resets");
    foreach (written_valid[i]) written_valid[i] = 1'b0;
    foreach (table_valid[i]) table_valid[i] = 1'b0;
    irq_enable = '0;
    lead_low = 8;
    lead_high = 48;
  endtask

  // the model's core-reset case, then a core reset alone in mid-traffic and a restart of the workload
  task automatic run_reset_core();
    int reset_sample;
    int replay_end;
    int unsigned released;
    logic [31:0] value;
    logic error;
    logic done;

    run_model_case("reset_core");
    quiet_resets();

    load_case("workload");
    reset_sample = (case_sample_count > 2048) ? 1792 : case_sample_count / 2;
    replay_end = (case_sample_count > 2560) ? 2560 : case_sample_count;
    arm_watchdog(400000 + 20 * (reset_sample + replay_end) + 8000 * case_setup_count);

    $display("phase: workload up to sample %0d", reset_sample);
    start_case(PLAY_ALL);
    play_until(reset_sample, PLAY_ALL);

    // reset in mid-traffic, a decoder word waiting and samples still arriving
    $display("phase: core reset in mid-traffic");
    random_mode = CHECK_PASS;
    random_end = 0;
    drive_random = 1'b1;
    @(posedge clk);
    dec_data <= random_word();
    dec_valid <= 1'b1;
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    wait_status(32'h1, 32'h1, 200, "core in reset flag");

    // core resources refuse, APB registers answer
    read_expect(REG_PT_DATA_LO, '0, '0, 1'b1, "table read in core reset", value);
    write_expect(REG_PT_DATA_HI, 32'h0, 1'b1, "table write in core reset");
    write_expect(REG_CMD, CMD_SETTINGS, 1'b1, "settings commit in core reset");
    write_expect(REG_CMD, CMD_TABLE, 1'b1, "table commit in core reset");
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b1, "snapshot in core reset");
    if (written_valid[REG_CTRL >> 2]) begin
      read_expect(REG_CTRL, written_value[REG_CTRL >> 2], 32'hFFFF_FFFF, 1'b0, "CTRL in core reset", value);
    end
    read_expect(REG_STATUS, 32'h1, 32'h1, 1'b0, "STATUS in core reset", value);

    // release without samples in the synchronizer, so that the first accepted sample is known
    drive_on = 1'b0;
    @(posedge clk);
    dec_valid <= 1'b0;
    wait_cycles(CORE_RESET_MIN);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b1;
    released = cycle;
    fork
      begin
        bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
        register_checks++;
        if (!done) fail("table read in the first cycle after the core reset was abandoned");
        else if (!error && value != 0) fail($sformatf("table read just after the core reset gave 0x%08h, tables must be empty", value));
      end
      begin
        // samples pass unchanged through the clear and after it
        wait_edge(released + RESET_GRACE);
        watch_first_serial = 1'b1;
        random_serial = 0;
        random_end = 2048;
        drive_gap = 0;
        drive_on = 1'b1;
      end
    join
    wait_settled("clear after the core reset");
    check_core_cleared("after the core reset");
    for (int a = 0; a < 256; a++) begin
      if (table_valid[a] && table_value[a] != 0) begin
        table_read_expect(8'(a), 64'h0, "table after the core reset");
        break;
      end
    end
    table_write(8'd255, 64'h0123_4567_89AB_CDEF, "table write after the core reset");
    table_read_expect(8'd255, 64'h0123_4567_89AB_CDEF, "table write after the core reset");
    table_write(8'd255, 64'h0, "table write after the core reset");
    for (int a = 0; a < 256; a++) table_valid[a] = 1'b0;

    // clear sticky status so that the restart reads what a fresh start reads
    write_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "IRQ_STATUS clear");
    write_expect(REG_STATUS, 32'h8, 1'b0, "STATUS swap-done clear");

    // restart the case with the settings the APB side kept
    wait (random_serial >= random_end);
    wait (queue_head[0] == queue_tail);
    if (first_serial_after_reset != 0) begin
      fail($sformatf("first sample after the core reset was random sample %0d, not 0", first_serial_after_reset));
    end
    drive_on = 1'b0;
    drive_random = 1'b0;
    random_end = 0;
    $display("phase: workload restarted after the core reset, up to sample %0d", replay_end);
    start_case(PLAY_SKIP_SETTINGS);
    play_until(replay_end, PLAY_ALL);
    stop_samples();
    drain();

    // Without a new settings commit the core runs on its defaults (canceller off), so
    // the workload's table and decoder words must leave every sample unchanged.
    $display("phase: core reset, workload with its table and without a settings commit");
    pulse_core_reset(CORE_RESET_MIN);
    wait_settled("after the quiet core reset");
    case_mode = CHECK_PASS;
    start_case(PLAY_NO_COMMIT);
    play_until(replay_end * 3 / 4, PLAY_NO_COMMIT);
    stop_samples();
    drain();
    case_mode = CHECK_MODEL;
  endtask

  // APB reset alone in a settings commit and in table accesses, with the core running
  task automatic run_reset_apb();
    int commit_sample;
    int table_sample;
    int end_sample;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    logic done;
    logic [63:0] word;

    load_case("workload");
    commit_sample = (case_sample_count > 2048) ? 1280 : case_sample_count / 3;
    table_sample = (case_sample_count > 2048) ? 1792 : (2 * case_sample_count) / 3;
    end_sample = (case_sample_count > 2560) ? 2560 : case_sample_count;
    arm_watchdog(200000 + 20 * end_sample + 4000 * case_setup_count);

    $display("phase: workload up to sample %0d", commit_sample);
    start_case(PLAY_ALL);
    play_until(commit_sample, PLAY_ALL);

    // APB reset during a settings commit that repeats the settings in force
    $display("phase: APB reset during a settings commit");
    fork
      begin
        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (random_range(0, 3)) @(posedge pclk);
        pulse_apb_reset(APB_RESET_MIN + random_range(0, 4));
      end
    join
    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the APB reset", value);
    check_apb_defaults("after the APB reset");
    read_expect(REG_STATUS, 32'h10, 32'h1F, 1'b0, "STATUS after the APB reset", value);

    // the core runs on with its own settings
    play_until(table_sample, PLAY_DECODER_ONLY);

    // APB reset during a table write that repeats the word in the table
    $display("phase: APB reset during a table write");
    write_expect(REG_PT_ADDR, 32'h0, 1'b0, "table address");
    read_value(REG_PT_DATA_LO, "table word before the APB reset", low);
    read_value(REG_PT_DATA_HI, "table word before the APB reset", high);
    word = {high, low};
    if (table_valid[0]) begin
      register_checks++;
      if (word != table_value[0]) fail($sformatf("table word 0 is 0x%016h, the case wrote 0x%016h", word, table_value[0]));
    end
    write_expect(REG_PT_DATA_LO, low, 1'b0, "table low word");
    fork
      begin
        bus(1'b1, REG_PT_DATA_HI, high, value, error, done);
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (random_range(0, 2)) @(posedge pclk);
        pulse_apb_reset(APB_RESET_MIN);
      end
    join
    write_expect(REG_PT_ADDR, 32'h0, 1'b0, "table address in the first cycle after the APB reset");
    read_expect(REG_PT_DATA_LO, low, 32'hFFFF_FFFF, 1'b0, "table word after the APB reset", value);
    read_expect(REG_PT_DATA_HI, high, 32'hFFFF_FFFF, 1'b0, "table word after the APB reset", value);

    // APB reset during a table read
    $display("phase: APB reset during a table read");
    fork
      begin
        bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (random_range(0, 2)) @(posedge pclk);
        pulse_apb_reset(APB_RESET_MIN);
      end
    join
    read_expect(REG_PT_DATA_LO, low, 32'hFFFF_FFFF, 1'b0, "table read in the first cycle after the APB reset", value);
    read_expect(REG_PT_DATA_HI, high, 32'hFFFF_FFFF, 1'b0, "table read after the APB reset", value);
    read_expect(REG_STATUS, 32'h10, 32'h1F, 1'b0, "STATUS after the APB resets", value);

    $display("phase: workload to sample %0d with the core on its own settings", end_sample);
    play_until(end_sample, PLAY_DECODER_ONLY);
    stop_samples();
    drain();
  endtask

  // mixed resets without a model

  bit decoder_noise = 1'b0;

  // random decoder words for any user and block
  initial begin
    logic [31:0] noise_bits;
    wait (decoder_noise);
    while (decoder_noise) begin
      wait_cycles(random_range(20, 400));
      if (decoder_noise) begin
        noise_bits = random_word();
        dec_send({12'h0, noise_bits[3:0], 5'h0, noise_bits[6:4], 8'(random_range(0, 149))});
      end
    end
  end

  // settings, table and alignment drawn at random, so that the core cancels with unknown values
  task automatic random_start_state(bit with_table, string what);
    int paths;
    logic [63:0] geometry;
    logic [63:0] weights;
    random_mode = CHECK_NONE;
    write_expect(REG_CTRL, {24'h0, 4'(random_range(0, 3)), 3'h0, 1'b1}, 1'b0, what);
    for (int u = 0; u < 8; u++) begin
      write_expect(REG_USER_CODE + 12'(16 * u), random_word() & 32'h00FF_FFFF, 1'b0, what);
      write_expect(REG_USER_TIMING + 12'(16 * u), 32'(random_range(0, 2)), 1'b0, what);
      write_expect(REG_USER_GAIN + 12'(16 * u), random_word() & 32'h01FF_3F3F, 1'b0, what);
      write_expect(REG_USER_ENABLE + 12'(16 * u), 32'(random_range(0, 1)), 1'b0, what);
    end
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, what);
    wait_status(32'h2, 32'h0, 200, what);
    if (!with_table) return;
    paths = random_range(4, 36);
    for (int p = 0; p < paths; p++) begin
      geometry = {32'h0, 1'b1, 12'h0, 3'(random_range(0, 7)), 4'h0, 9'(random_range(0, 400)), 3'(random_range(0, 7))};
      weights = {random_word(), random_word()};
      table_write(8'(2 * p), geometry, what);
      table_write(8'(2 * p + 1), weights, what);
    end
    write_expect(REG_CMD, CMD_TABLE, 1'b0, what);
    wait_idle(what);
    random_frame_sync = 1'b1;
  endtask

  // the kinds of transfer that cross to the core
  localparam int XFER_TABLE_WRITE = 0;
  localparam int XFER_TABLE_READ = 1;
  localparam int XFER_COMMIT = 2;
  localparam int XFER_SNAPSHOT = 3;

  task automatic crossing_transfer(int kind, output logic error, output logic done);
    logic [31:0] value;
    case (kind)
      XFER_TABLE_WRITE: bus(1'b1, REG_PT_DATA_HI, random_word(), value, error, done);
      XFER_TABLE_READ: bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
      XFER_COMMIT: bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
      default: bus(1'b1, REG_CMD, CMD_SNAPSHOT, value, error, done);
    endcase
  endtask

  // check that the kind of transfer works again
  task automatic crossing_check(int kind, bit core_was_reset, logic [63:0] known, string what);
    logic [31:0] value;
    logic [63:0] fresh;
    case (kind)
      XFER_TABLE_WRITE: begin
        fresh = {random_word(), random_word()};
        table_write(8'd7, fresh, what);
        table_read_expect(8'd7, fresh, what);
      end
      XFER_TABLE_READ: begin
        table_read_expect(8'd0, core_was_reset ? 64'h0 : known, what);
      end
      XFER_COMMIT: begin
        write_expect(REG_CMD, CMD_SETTINGS, 1'b0, what);
        wait_status(32'h2, 32'h0, 200, what);
      end
      default: begin
        write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
        read_expect(REG_PERF_JOBS, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
        read_expect(REG_CNT_LIST, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
      end
    endcase
  endtask

  task automatic run_reset_mix();
    int unsigned span;
    realtime started;
    realtime finished;
    logic error;
    logic done;
    logic [31:0] value;
    logic [63:0] known;
    string what;
    int offsets;

    arm_watchdog(3000000);
    random_mode = CHECK_NONE;
    random_end = 0;
    random_serial = 0;
    drive_random = 1'b1;
    drive_gap = 0;
    drive_on = 1'b1;
    decoder_noise = 1'b1;

    // core reset alone at its minimum length
    $display("phase: random start state, core reset of %0d cycles", CORE_RESET_MIN);
    random_start_state(1'b1, "random start state");
    wait_cycles(random_range(2000, 12000));
    random_mode = CHECK_PASS;
    // Poll STATUS from the first cycle after each reset; the releases fall at different
    // phases of pclk, so that a short idle window before the clear cannot slip between reads.
    for (int trial = 0; trial < 12; trial++) begin
      pulse_core_reset(CORE_RESET_MIN);
      wait_settled($sformatf("STATUS from the first cycle after short core reset %0d", trial));
      bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
      register_checks++;
      if (!done || error) fail($sformatf("table read after short core reset %0d ended with PSLVERR %b done %b", trial, error, done));
      wait_cycles(random_range(20, 400));
    end
    pulse_core_reset(CORE_RESET_MIN);
    bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
    register_checks++;
    if (!done) fail("table read in the first cycle after the short core reset was abandoned");
    wait_settled("after the short core reset");
    check_core_cleared("after the short core reset");
    table_read_expect(8'd0, 64'h0, "table after the short core reset");
    wait_cycles(random_range(3000, 6000));

    // APB reset alone at its minimum length
    $display("phase: random start state, APB reset of %0d cycles", APB_RESET_MIN);
    random_start_state(1'b1, "random start state");
    wait_cycles(random_range(2000, 12000));
    pulse_apb_reset(APB_RESET_MIN);
    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the short APB reset", value);
    check_apb_defaults("after the short APB reset");
    read_expect(REG_STATUS, 32'h10, 32'h1F, 1'b0, "STATUS after the short APB reset", value);
    wait_cycles(random_range(1000, 3000));

    // both resets together at their minimum lengths, in random order
    // Keep the table in force: a new one would wait for the next slot start to swap.
    $display("phase: random start state, both resets together");
    random_start_state(1'b0, "random start state");
    wait_cycles(random_range(2000, 12000));
    random_mode = CHECK_PASS;
    fork
      begin
        #(real'(random_range(0, 200)));
        pulse_core_reset(CORE_RESET_MIN);
      end
      begin
        #(real'(random_range(0, 200)));
        pulse_apb_reset(APB_RESET_MIN);
      end
    join
    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after both resets", value);
    wait_settled("after both resets");
    check_apb_defaults("after both resets");
    check_core_cleared("after both resets");
    table_read_expect(8'd0, 64'h0, "table after both resets");

    // a reset in each cycle of each kind of crossing transfer
    for (int kind = 0; kind < 4; kind++) begin
      known = {random_word(), random_word()};
      table_write(8'd0, known, "table word 0");
      started = $realtime;
      crossing_transfer(kind, error, done);
      finished = $realtime;
      register_checks++;
      if (!done || error) fail($sformatf("crossing transfer %0d ended with PSLVERR %b done %b without a reset", kind, error, done));
      span = int'((finished - started) / clk_period) + 1;
      offsets = int'(span) + 24;
      $display("phase: resets across transfer kind %0d (%0d clk cycles, %0d offsets)", kind, span, offsets);
      for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          what = $sformatf("transfer kind %0d, reset kind %0d, offset %0d", kind, reset_kind, offset);
          table_write(8'd0, known, what);
          if (kind == XFER_TABLE_WRITE) begin
            write_expect(REG_PT_ADDR, 32'h1, 1'b0, what);
            write_expect(REG_PT_DATA_LO, random_word(), 1'b0, what);
          end
          fork
            begin
              crossing_transfer(kind, error, done);
            end
            begin
              wait (apb_psel === 1'b1);
              repeat (offset) @(posedge clk);
              case (reset_kind)
                0: pulse_core_reset(CORE_RESET_MIN);
                1: pulse_apb_reset(APB_RESET_MIN);
                default: begin
                  fork
                    pulse_core_reset(CORE_RESET_MIN);
                    pulse_apb_reset(APB_RESET_MIN);
                  join
                end
              endcase
            end
          join

          // the next access right after the reset ends, then the transfer once more
          crossing_transfer(kind, error, done);
          register_checks++;
          if (!done) fail($sformatf("%s: access after the reset was abandoned", what));
          if (reset_kind == 1 && error) fail($sformatf("%s: access after the APB reset ended with PSLVERR", what));
          if (reset_kind != 1) wait_settled(what);
          crossing_check(kind, reset_kind != 1, known, what);
        end
      end
    end
    decoder_noise = 1'b0;
    wait_cycles(500);
    stop_samples();
    drain();
  endtask

  // status counters, list counts and a full path load

  // per-partition count bytes, saturating at 255 as CNT_SAT and CNT_SYNC do
  function automatic logic [31:0] count_bytes(int counts [4]);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) value[8*k +: 8] = (counts[k] > 255) ? 8'hFF : 8'(counts[k]);
    return value;
  endfunction

  function automatic logic [63:0] geometry_word(int user, int delay, int phase);
    return {32'h0, 1'b1, 12'h0, 3'(user), 4'h0, 9'(delay), 3'(phase)};
  endfunction

  task automatic inject_sync_errors(int counts [4]);
    for (int k = 0; k < 4; k++) sync_due[k] = counts[k];
    while (sync_due[0] + sync_due[1] + sync_due[2] + sync_due[3] > 0) wait_cycles(SAMPLE_INTERVAL);
    // let the last flag reach its counter
    wait_cycles(4 * SAMPLE_INTERVAL);
  endtask

  task automatic snapshot_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] value;
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
    read_expect(addr, want, mask, 1'b0, what, value);
  endtask

  // 36 paths, the first four users with eight each, so that the users with most paths come first
  task automatic full_table(string what);
    int row;
    load_steps("full_load");
    for (int u = 0; u < 8; u++) begin
      if (step_paths[u] != ((u < 4) ? 8 : 1)) fail($sformatf("%s: step timing is for %0d paths of user %0d", what, step_paths[u], u));
    end
    row = 0;
    for (int u = 0; u < 8; u++) begin
      for (int f = 0; f < ((u < 4) ? 8 : 1); f++) begin
        table_write(8'(2 * row), geometry_word(u, random_range(0, 400), random_range(0, 7)), what);
        table_write(8'(2 * row + 1), {random_word(), random_word()}, what);
        row++;
      end
    end
    write_expect(REG_CMD, CMD_TABLE, 1'b0, what);
    wait_idle(what);
    snapshot_expect(REG_CNT_LIST, 32'd36, '1, what);
  endtask

  // Align the timing generator and judge the steps after block 0, which is never scheduled.
  task automatic full_load(int samples, string what);
    logic [31:0] value;
    logic [31:0] jobs;
    logic [31:0] busy;
    int start;
    int lead;
    start = random_serial;
    random_frame_sync = 1'b1;
    wait (random_serial > start + 512 + 32);

    // restart the smallest lead, then judge the window
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
    wait (random_serial > start + 512 + 32 + samples);
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
    read_expect(REG_CNT_LATE_STEP, 32'h0, '1, 1'b0, {what, ": no step dropped"}, value);
    read_expect(REG_LEAD_MIN, '0, '0, 1'b0, what, value);
    lead = int'($signed(value[7:0]));
    register_checks++;
    if (lead < lead_low || lead > lead_high) begin
      fail($sformatf("%s: smallest lead %0d chips, outside %0d to %0d", what, lead, lead_low, lead_high));
    end
    read_value(REG_PERF_JOBS, what, jobs);
    register_checks++;
    if (jobs == 0) fail($sformatf("%s: no job issued", what));
    read_value(REG_PERF_BUSY, what, busy);
    read_expect(REG_RTT, 32'h0505_0505, '1, 1'b0, {what, ": probe round trip of 5 cycles"}, value);
    $display("%s: %0d jobs in %0d busy cycles, smallest lead %0d chips", what, jobs, busy, lead);
    check_step_busy(what, jobs, busy);
  endtask

  task automatic run_status();
    int first [4] = '{20, 150, 50, 3};
    int total [4] = '{45, 300, 96, 7};
    int more [4];
    logic [31:0] value;

    arm_watchdog(150000);
    wait_settled("after the first resets");

    // samples pass unchanged: the canceller is off and the buffer is clear
    random_mode = CHECK_PASS;
    random_end = 0;
    random_serial = 0;
    drive_random = 1'b1;
    drive_gap = 0;
    drive_on = 1'b1;

    // count slot-start errors per antenna, held by the snapshot between requests
    $display("phase: slot-start errors per antenna");
    inject_sync_errors(first);
    snapshot_expect(REG_CNT_SYNC, count_bytes(first), '1, "CNT_SYNC after the first errors");
    for (int k = 0; k < 4; k++) more[k] = total[k] - first[k];
    inject_sync_errors(more);
    read_expect(REG_CNT_SYNC, count_bytes(first), '1, 1'b0, "CNT_SYNC before the next snapshot", value);
    snapshot_expect(REG_CNT_SYNC, count_bytes(total), '1, "CNT_SYNC saturating at 255");
    read_expect(REG_CNT_REALIGN, 32'h0, '1, 1'b0, "CNT_REALIGN without a frame sync", value);
    read_expect(REG_IRQ_STATUS, 32'h20, 32'h20, 1'b0, "IRQ_STATUS after sync errors", value);

    // list counts change at the swap and reach CNT_LIST only with a snapshot
    $display("phase: list counts across a table swap");
    for (int p = 0; p < 5; p++) begin
      table_write(8'(2 * p), geometry_word(p % 3, 20 + 50 * p, p), "first table");
      table_write(8'(2 * p + 1), {random_word(), random_word()}, "first table");
    end
    write_expect(REG_CMD, CMD_TABLE, 1'b0, "first table commit");
    wait_idle("first table swap");
    snapshot_expect(REG_CNT_LIST, 32'd5, '1, "CNT_LIST of the first table");
    read_expect(REG_CNT_EXCLUDED, 32'd0, '1, 1'b0, "CNT_EXCLUDED of the first table", value);

    // four more paths and one that reaches past the buffer with L_max at 48
    for (int p = 5; p < 9; p++) begin
      table_write(8'(2 * p), geometry_word(3 + p % 5, 30 + 40 * p, p % 8), "second table");
      table_write(8'(2 * p + 1), {random_word(), random_word()}, "second table");
    end
    table_write(8'd18, geometry_word(1, 470, 2), "second table");
    table_write(8'd19, {random_word(), random_word()}, "second table");
    write_expect(REG_CMD, CMD_TABLE, 1'b0, "second table commit");
    wait_idle("second table swap");
    read_expect(REG_CNT_LIST, 32'd5, '1, 1'b0, "CNT_LIST before the next snapshot", value);
    read_expect(REG_CNT_EXCLUDED, 32'd0, '1, 1'b0, "CNT_EXCLUDED before the next snapshot", value);
    snapshot_expect(REG_CNT_LIST, 32'd9, '1, "CNT_LIST of the second table");
    read_expect(REG_CNT_EXCLUDED, 32'd1, '1, 1'b0, "CNT_EXCLUDED of the second table", value);

    // Leave the scheduler idle with every credit returned, then reset the core. The
    // scheduler must start again from zero credits and count the partitions' grants.
    $display("phase: core reset with every credit returned");
    wait_cycles(2500);
    snapshot_expect(REG_RTT, 32'h0505_0505, '1, "probe round trip while idle");
    stop_samples();
    drain();
    pulse_core_reset(CORE_RESET_MIN);
    wait_settled("clear after the core reset");
    check_core_cleared("after the core reset");
    random_serial = 0;
    drive_gap = 0;
    drive_on = 1'b1;

    // 36 paths in a narrow lead window, so that a slow step shows as a dropped one
    $display("phase: 36 paths with the lead between 8 and 12 chips");
    write_expect(REG_LEAD, 32'h0000_0C08, 1'b0, "narrow lead window");
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "narrow lead window");
    wait_status(32'h2, 32'h0, 200, "narrow lead window");
    full_table("full table");
    full_load(768, "full load");

    stop_samples();
    drain();
  endtask

  // bank shares under full load

  // A full table of fixed delays, whose mix of even and odd positions makes the lanes'
  // outputs meet at the banks in orders that random tables seldom give.
  localparam int SHARE_DELAYS [36] = '{336, 156, 80, 68, 74, 34, 395, 321, 186, 252, 239, 243,
                                        77, 229, 186, 396, 97, 191, 65, 52, 268, 242, 81, 310,
                                        199, 302, 181, 63, 3, 129, 267, 292, 10, 203, 18, 84};

  task automatic run_bank_shares();
    int row;
    arm_watchdog(80000);
    load_steps("full_load");

    // restart from a core reset, so that the new table swaps at once
    $display("phase: bank shares, core reset and a full table of fixed delays");
    stop_samples();
    drain();
    pulse_core_reset(CORE_RESET_MIN);
    wait_settled("clear before the bank shares");
    random_serial = 0;
    drive_gap = 0;
    drive_on = 1'b1;
    write_expect(REG_LEAD, 32'h0000_0C08, 1'b0, "bank shares lead window");
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "bank shares lead window");
    wait_status(32'h2, 32'h0, 200, "bank shares lead window");

    // write the 36 paths in the full load's split
    row = 0;
    for (int u = 0; u < 8; u++) begin
      for (int f = 0; f < ((u < 4) ? 8 : 1); f++) begin
        table_write(8'(2 * row), geometry_word(u, SHARE_DELAYS[row], row % 8), "bank shares table");
        table_write(8'(2 * row + 1), {random_word(), random_word()}, "bank shares table");
        row++;
      end
    end
    write_expect(REG_CMD, CMD_TABLE, 1'b0, "bank shares table");
    wait_idle("bank shares table");
    snapshot_expect(REG_CNT_LIST, 32'd36, '1, "bank shares table");

    // a lane that a bank serves late takes its jobs late and lengthens the steps
    full_load(768, "bank shares");
    stop_samples();
    drain();
  endtask

  // release 1.3 antenna enables

  realtime core_reset_at = 0.0;
  realtime ready_at = 0.0;

  always @(negedge rst_n) core_reset_at = $realtime;

  always @(posedge apb_pready) ready_at = $realtime;

  // setup phase and PREADY of a logged commit
  always @(posedge apb_psel) begin
    if (commit_armed) commit_setup[commit_count - 1] = $realtime;
  end

  always @(posedge apb_pready) begin
    if (commit_armed && apb_psel) commit_ready[commit_count - 1] = $realtime;
  end

  // write CTRL, commit it and log the commit for the output checks
  task automatic logged_commit(logic [31:0] ctrl, string what);
    logic [31:0] value;
    logic error;
    logic done;
    int i;
    write_expect(REG_CTRL, ctrl, 1'b0, what);
    i = commit_count;
    if (i >= MAX_COMMITS) begin
      fail($sformatf("%s: more than %0d logged commits", what, MAX_COMMITS));
      return;
    end
    commit_old[i] = (i == 0) ? antenna_start : commit_new[i - 1];
    commit_new[i] = cancelling(ctrl);
    commit_ctrl[i] = ctrl;
    commit_seen[i] = 0;
    commit_setup[i] = NEVER;
    commit_ready[i] = NEVER;
    commit_last_old[i] = -1;
    commit_first_new[i] = -1;
    commit_between[i] = 0;
    commit_count = i + 1;
    commit_armed = 1'b1;
    bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
    commit_armed = 1'b0;
    register_checks++;
    if (!done || error) fail($sformatf("%s: commit ended with PSLVERR %b done %b", what, error, done));
    if (commit_setup[i] == NEVER || commit_ready[i] == NEVER) fail($sformatf("%s: no setup phase or PREADY edge seen", what));
    wait_status(32'h2, 32'h0, 200, what);
  endtask

  // Every commit keeps its switch in sample order; report where each one switched.
  task automatic report_switches();
    for (int i = 0; i < commit_count; i++) begin
      register_checks++;
      if (commit_first_new[i] >= 0 && commit_last_old[i] >= commit_first_new[i]) begin
        fail($sformatf("commit %0d: sample %0d shows the old setting after sample %0d showed the new one",
                       i, commit_last_old[i], commit_first_new[i]));
      end
      $display("commit %0d: cancelling %b to %b, PREADY %0.1f clk cycles after the setup phase, %0d samples between, last old %0d, first new %0d",
               i, commit_old[i], commit_new[i], (commit_ready[i] - commit_setup[i]) / clk_period,
               commit_between[i], commit_last_old[i], commit_first_new[i]);
    end
  endtask

  // CTRL commits while the workload's samples flow, at phases spread over the sample period
  task automatic run_antenna_commit();
    logic [31:0] ctrl;
    logic [3:0] flip;
    int at;
    load_case("workload");
    arm_watchdog(60000 + 20 * case_sample_count + 4000 * case_setup_count);
    $display("phase: set-up of workload");
    start_case(PLAY_ALL);
    ctrl = written_value[REG_CTRL >> 2];
    register_checks++;
    if (cancelling(ctrl) != 4'hF) fail($sformatf("workload set-up wrote CTRL 0x%08h, not cancelling at every antenna", ctrl));
    antenna_start = cancelling(ctrl);
    commit_count = 0;
    antenna_control = 1'b1;

    $display("phase: commits of CTRL[11:8] in mid-traffic");
    for (int n = 0; 640 + 150 * n < case_sample_count - 64; n++) begin
      at = 640 + 150 * n;
      play_until(at, PLAY_ALL);
      wait_cycles(random_range(0, 2 * SAMPLE_INTERVAL - 1));

      // flip two or more enables, and turn the canceller off for every fourth commit
      do flip = 4'(random_range(1, 15)); while ($countones(flip) < 2);
      ctrl[11:8] = ctrl[11:8] ^ flip;
      ctrl[0] = (n % 4 != 3);
      $display("commit %0d at sample %0d: CTRL 0x%03h", n, presented, ctrl[11:0]);
      logged_commit(ctrl, $sformatf("commit %0d", n));
    end

    play_until(case_sample_count, PLAY_ALL);
    while (event_next < case_event_count) begin
      run_event(event_next, PLAY_ALL);
      event_next++;
    end
    stop_samples();
    drain();
    report_switches();
    antenna_control = 1'b0;
  endtask

  // the CTRL value that a case's set-up writes
  function automatic logic [31:0] case_setup_ctrl();
    for (int n = 0; n < case_setup_count; n++) begin
      if (case_events[n][119:112] == OP_WRITE && case_events[n][107:96] == REG_CTRL) return case_events[n][95:64];
    end
    return CTRL_DEFAULT;
  endfunction

  // random samples that must pass unchanged, with the core unaligned
  task automatic pass_samples();
    random_mode = CHECK_PASS;
    random_end = 0;
    random_serial = 0;
    drive_random = 1'b1;
    drive_gap = 0;
    drive_on = 1'b1;
  endtask

  // a random CTRL value with every field in use
  function automatic logic [31:0] random_ctrl(bit enable);
    return {20'h0, 4'(random_range(0, 15)), 4'(random_range(0, 15)), 3'h0, enable};
  endfunction

  // CTRL through resets: the APB reset in each cycle of a commit, a commit after it, the core
  // reset in each cycle of a commit, and accesses in the first cycle after each reset
  task automatic run_antenna_reset();
    logic [31:0] ctrl;
    logic [31:0] fresh;
    logic [31:0] value;
    logic error;
    logic done;
    realtime started;
    realtime setup_at;
    int offsets;
    int refused;
    string what;

    // Present no sample before the workload, whose slot flag must meet readout index 0.
    arm_watchdog(400000);

    // length of an undisturbed commit
    write_expect(REG_CTRL, random_ctrl(1'b1), 1'b0, "commit without a reset");
    started = $realtime;
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "commit without a reset");
    offsets = int'(($realtime - started) / clk_period) + 8;
    wait_status(32'h2, 32'h0, 200, "commit without a reset");

    // APB reset in each cycle of a commit, then CTRL in the first cycle after it
    $display("phase: APB reset across a settings commit, %0d offsets", offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      what = $sformatf("APB reset %0d clk cycles into a commit", offset);
      write_expect(REG_CTRL, random_ctrl(random_range(0, 1)), 1'b0, what);
      fork
        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset) @(posedge clk);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      register_checks++;
      if (done && error) fail($sformatf("%s: commit ended with PSLVERR with the core running", what));
      if (offset % 2 == 0) begin
        read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, {what, ": CTRL read in the first cycle after it"}, value);
      end else begin
        fresh = random_ctrl(random_range(0, 1));
        write_expect(REG_CTRL, fresh, 1'b0, {what, ": CTRL write in the first cycle after it"});
        read_expect(REG_CTRL, fresh, CTRL_FIELDS, 1'b0, {what, ": CTRL read back"}, value);
      end
      wait_status(32'h2, 32'h0, 200, what);
      write_expect(REG_CMD, CMD_SETTINGS, 1'b0, {what, ": commit after it"});
      wait_status(32'h2, 32'h0, 200, what);
    end

    // after an APB reset the field reads 0xF, and CTRL[0] set on it cancels at all four antennas
    $display("phase: APB reset, then the workload with CTRL[0] set on the field's reset value");
    pulse_apb_reset(APB_RESET_MIN);
    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL after the APB reset", value);
    load_case("workload");
    ctrl = value | (case_setup_ctrl() & 32'hF1);
    write_expect(REG_CTRL, ctrl, 1'b0, "CTRL[0] and scale on the field's reset value");
    antenna_start = 4'hF;
    commit_count = 0;
    antenna_control = 1'b1;
    start_case(PLAY_KEEP_CTRL);
    play_until(1280, PLAY_ALL);
    stop_samples();
    drain();
    antenna_control = 1'b0;

    // core reset in each cycle of a commit, then a commit once STATUS[0] is clear
    pulse_core_reset(CORE_RESET_MIN);
    wait_settled("core reset after the workload");
    pass_samples();
    $display("phase: core reset across a settings commit, %0d offsets", offsets);
    refused = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      what = $sformatf("core reset %0d clk cycles into a commit", offset);
      ctrl = random_ctrl(1'b1);
      write_expect(REG_CTRL, ctrl, 1'b0, what);
      fork
        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
        begin
          wait (apb_psel === 1'b1);
          setup_at = $realtime;
          repeat (offset) @(posedge clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      register_checks++;
      if (!done) fail($sformatf("%s: commit got no answer", what));
      else note_core_reset_commit(what, setup_at, error);
      if (error) refused++;
      $display("%s: reset %0.1f clk cycles after the setup phase, PSLVERR %b", what, (core_reset_at - setup_at) / clk_period, error);
      read_expect(REG_CTRL, ctrl, CTRL_FIELDS, 1'b0, {what, ": CTRL on the APB side"}, value);
      wait_settled(what);
      write_expect(REG_CMD, CMD_SETTINGS, 1'b0, {what, ": commit once STATUS[0] is clear"});
      wait_status(32'h2, 32'h0, 200, what);
    end
    $display("core reset across a commit: %0d of %0d commits refused", refused, offsets);
    judge_core_reset_commits();

    // CTRL read in the first cycle after a core reset, which leaves the APB copy
    $display("phase: accesses in the first cycle after a core reset");
    ctrl = random_ctrl(1'b1);
    write_expect(REG_CTRL, ctrl, 1'b0, "CTRL before the core reset");
    pulse_core_reset(CORE_RESET_MIN);
    read_expect(REG_CTRL, ctrl, CTRL_FIELDS, 1'b0, "CTRL read in the first cycle after the core reset", value);
    wait_settled("after the core reset");
    stop_samples();
    drain();

    // Commit the workload's settings with two antennas or more off in the first cycle after a
    // core reset. Refused, it is repeated once STATUS[0] is clear. The replay then commits nothing.
    load_case("workload");
    event_next = 0;
    while (event_next < case_setup_count) begin
      run_event(event_next, PLAY_ALL);
      event_next++;
    end
    ctrl = written_value[REG_CTRL >> 2];
    do ctrl[11:8] = 4'(random_range(1, 14)); while ($countones(ctrl[11:8]) > 2);
    write_expect(REG_CTRL, ctrl, 1'b0, "antenna enables before the core reset");
    pulse_core_reset(CORE_RESET_MIN);
    bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
    register_checks++;
    if (!done) fail("commit in the first cycle after the core reset got no answer");
    $display("commit of CTRL 0x%03h in the first cycle after the core reset: PSLVERR %b", ctrl[11:0], error);
    wait_settled("after the first-cycle commit");
    if (error) write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "commit once STATUS[0] is clear");
    wait_status(32'h2, 32'h0, 200, "after the first-cycle commit");

    $display("phase: workload replayed without a commit, cancelling at antennas %b", cancelling(ctrl));
    antenna_start = cancelling(ctrl);
    commit_count = 0;
    antenna_control = 1'b1;
    start_case(PLAY_NO_COMMIT);
    play_until(1536, PLAY_NO_COMMIT);
    stop_samples();
    drain();
    antenna_control = 1'b0;
  endtask

  // scale take-up, first commit after a core reset, revision register

  // Commits of a new scale while the workload's samples flow: with one enable flipped,
  // alone, with the canceller turned off, and with it turned on again.
  task automatic run_scale_commit();
    logic [31:0] ctrl;
    logic [3:0] flip;
    logic [3:0] scale;
    int at;
    load_case("workload");
    load_held("workload");
    arm_watchdog(60000 + 20 * case_sample_count + 4000 * case_setup_count);
    $display("phase: set-up of workload");
    start_case(PLAY_NO_READS);
    ctrl = written_value[REG_CTRL >> 2];
    register_checks++;
    if (cancelling(ctrl) != 4'hF) fail($sformatf("workload set-up wrote CTRL 0x%08h, not cancelling at every antenna", ctrl));
    scale_start = ctrl;
    antenna_start = cancelling(ctrl);
    commit_count = 0;
    scale_control = 1'b1;

    // Start once every user is active, so that most buffer words are nonzero, and step the
    // commit's phase over the sample period. A commit that changes the scale alone cannot
    // show the first sample with the new enables, so most commits flip an enable as well.
    $display("phase: commits of CTRL[7:4] in mid-traffic");
    for (int n = 0; 1100 + 48 * n < case_sample_count - 32; n++) begin
      at = 1100 + 48 * n;
      play_until(at, PLAY_NO_READS);
      wait_cycles((8 * n) % SAMPLE_INTERVAL);
      do scale = 4'(random_range(1, 7)); while (scale == ctrl[7:4]);
      ctrl[7:4] = scale;
      if (n % 4 == 2) begin
        ctrl[0] = 1'b0;
      end else if (n % 4 == 3) begin
        ctrl[0] = 1'b1;
        do ctrl[11:8] = 4'(random_range(3, 15)); while ($countones(ctrl[11:8]) < 2);
      end else if (n % 8 != 0) begin
        do flip = 4'(1 << random_range(0, 3)); while ($countones(ctrl[11:8] ^ flip) < 2);
        ctrl[11:8] = ctrl[11:8] ^ flip;
      end
      $display("scale commit %0d at sample %0d: CTRL 0x%03h", n, presented, ctrl[11:0]);
      logged_commit(ctrl, $sformatf("scale commit %0d", n));
    end

    play_until(case_sample_count, PLAY_NO_READS);
    while (event_next < case_event_count) begin
      run_event(event_next, PLAY_NO_READS);
      event_next++;
    end
    stop_samples();
    drain();
    report_scale_commits();
    scale_control = 1'b0;
  endtask

  // A settings commit whose setup phase follows the first STATUS read with bit 0 clear
  // after a core reset of minimum length. STATUS is read back to back from the first
  // pclk edge after the release. The enables differ from their reset value in the
  // bits that are committed 0, so a shadow bit that kept its reset value would cancel.
  task automatic run_first_commit();
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [3:0] patterns [2];
    logic error;
    logic done;
    int polls;
    realtime released;
    realtime setup_at;
    string what;
    patterns = '{4'h5, 4'hA};
    load_case("workload");
    arm_watchdog(100000 + 60 * case_sample_count + 8000 * case_setup_count);
    $display("phase: set-up of workload");
    event_next = 0;
    while (event_next < case_setup_count) begin
      run_event(event_next, PLAY_ALL);
      event_next++;
    end

    // Replay the workload after the first two, and only require OKAY from the others,
    // whose releases fall at other phases of pclk.
    for (int trial = 0; trial < 8; trial++) begin
      what = $sformatf("first commit %0d", trial);
      ctrl = case_setup_ctrl();
      ctrl[11:8] = patterns[trial % 2];
      register_checks++;
      if (!ctrl[0]) fail($sformatf("%s: workload set-up wrote CTRL 0x%08h with the canceller off", what, ctrl));
      write_expect(REG_CTRL, ctrl, 1'b0, what);

      $display("phase: %s, CTRL 0x%03h committed in the first cycle after the core reset", what, ctrl[11:0]);
      pulse_core_reset(CORE_RESET_MIN);
      released = $realtime;
      wait (!bus_busy);
      bus_busy = 1'b1;
      host.poll_then_write(REG_STATUS, 32'h1, 32'h0, 400, REG_CMD, CMD_SETTINGS, polls, status, error, done, setup_at);
      bus_busy = 1'b0;
      register_checks++;
      if (!done) fail($sformatf("%s: no answer, STATUS 0x%02h after %0d reads", what, status, polls));
      else if (error !== 1'b0) fail($sformatf("%s: commit right after STATUS[0] read clear ended with PSLVERR", what));
      $display("%s: STATUS[0] read set %0d times, setup phase %0.1f clk cycles after rst_n rose, PSLVERR %b",
               what, polls - 1, (setup_at - released) / clk_period, error);
      wait_settled(what);
      wait_status(32'h2, 32'h0, 200, what);
      if (trial >= 2) continue;

      // replay the workload without a settings commit: the core must run on this one
      $display("phase: %s, workload replayed without a commit, cancelling at antennas %b", what, cancelling(ctrl));
      antenna_start = cancelling(ctrl);
      commit_count = 0;
      antenna_control = 1'b1;
      start_case(PLAY_NO_COMMIT);
      play_until(1024, PLAY_NO_COMMIT);
      stop_samples();
      drain();
      antenna_control = 1'b0;
    end
  endtask

  task automatic revision_read(string what);
    logic [31:0] value;
    read_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, 1'b0, what, value);
  endtask

  task automatic revision_write(logic [31:0] data, string what);
    write_expect(REG_REVISION, data, 1'b0, what);
  endtask

  // REVISION at reset, after writes, during a core reset and from the first cycle after each reset
  task automatic run_revision();
    logic [31:0] ctrl;
    logic [31:0] irq_enabled;
    logic [31:0] value;
    logic [31:0] writes [5];
    arm_watchdog(100000);

    $display("phase: REVISION after the first resets");
    revision_read("REVISION after the first resets");

    // writes are ignored and leave the neighbouring registers alone
    $display("phase: writes to REVISION");
    ctrl = random_ctrl(1'b1);
    irq_enabled = 32'h15;
    write_expect(REG_CTRL, ctrl, 1'b0, "CTRL before the REVISION writes");
    write_expect(REG_IRQ_EN, irq_enabled, 1'b0, "IRQ_EN before the REVISION writes");
    writes = '{32'hFFFF_FFFF, 32'h0, 32'h0000_1401, ~REVISION_VALUE, random_word()};
    foreach (writes[i]) begin
      revision_write(writes[i], $sformatf("REVISION write of 0x%08h", writes[i]));
      revision_read($sformatf("REVISION after a write of 0x%08h", writes[i]));
    end
    read_expect(REG_CTRL, ctrl, CTRL_FIELDS, 1'b0, "CTRL after the REVISION writes", value);
    read_expect(REG_IRQ_EN, irq_enabled, 32'hFFFF_FFFF, 1'b0, "IRQ_EN after the REVISION writes", value);
    read_expect(12'h01C, 32'h0, 32'hFFFF_FFFF, 1'b0, "unmapped 0x01C beside REVISION", value);
    write_expect(12'h01C, 32'hFFFF_FFFF, 1'b0, "write to unmapped 0x01C");
    read_expect(12'h01C, 32'h0, 32'hFFFF_FFFF, 1'b0, "unmapped 0x01C after a write", value);
    revision_read("REVISION after a write to 0x01C");

    // APB reset alone, then REVISION in the first cycle after it
    $display("phase: REVISION after APB resets alone");
    for (int trial = 0; trial < 3; trial++) begin
      pulse_apb_reset(APB_RESET_MIN);
      revision_read($sformatf("REVISION in the first cycle after APB reset %0d", trial));
      read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL after the APB reset", value);
    end
    irq_enable = '0;

    // REVISION answers OKAY in a core reset, where a core access is refused
    $display("phase: REVISION during a core reset");
    @(posedge clk);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    wait_status(32'h1, 32'h1, 200, "core in reset flag");
    revision_read("REVISION during a core reset");
    revision_write(32'hFFFF_FFFF, "REVISION write during a core reset");
    revision_read("REVISION after a write during a core reset");
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b1, "snapshot beside the REVISION reads in the core reset");
    read_expect(REG_STATUS, 32'h1, 32'h1, 1'b0, "STATUS after the REVISION reads in the core reset", value);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b1;
    wait_settled("after the long core reset");
    revision_read("REVISION after the long core reset");

    // core reset alone at its minimum length, then REVISION in the first cycle after it
    $display("phase: REVISION after core resets alone");
    for (int trial = 0; trial < 3; trial++) begin
      pulse_core_reset(CORE_RESET_MIN);
      revision_read($sformatf("REVISION in the first cycle after core reset %0d", trial));
      wait_settled($sformatf("after core reset %0d", trial));
      revision_read($sformatf("REVISION after core reset %0d", trial));
    end

    // both resets together
    $display("phase: REVISION after both resets");
    fork
      begin
        #(real'(random_range(0, 200)));
        pulse_core_reset(CORE_RESET_MIN);
      end
      begin
        #(real'(random_range(0, 200)));
        pulse_apb_reset(APB_RESET_MIN);
      end
    join
    revision_read("REVISION in the first cycle after both resets");
    wait_settled("after both resets");
    revision_read("REVISION after both resets");
  endtask

  // the bench's own timing rule on random samples in the pattern that the plusargs give
  task automatic run_sample_timing();
    int spread;
    void'($value$plusargs("timing_fast=%d", timing_fast));
    void'($value$plusargs("timing_count=%d", timing_count));
    void'($value$plusargs("timing_extra=%d", timing_extra));
    spread = timing_count * (SAMPLE_INTERVAL - timing_fast) + timing_extra;
    arm_watchdog(40000);
    $display("phase: random samples, %0d gaps of %0d cycles after %0d of %0d, a spread of %0d cycles",
             timing_count, timing_fast, timing_count, 2 * SAMPLE_INTERVAL - timing_fast, spread);
    timing_spread_max = 0;
    timing_pattern = 1'b1;
    pass_samples();
    random_end = 400;
    wait (random_serial >= random_end);
    stop_samples();
    drain();
    timing_pattern = 1'b0;
    register_checks++;
    if (timing_spread_max != spread) fail($sformatf("sample timing: spread of %0d cycles seen, %0d driven", timing_spread_max, spread));
  endtask

  // a case at the smallest leads, then the dropped steps since its last snapshot
  task automatic run_lead_case(string name);
    logic [31:0] late;
    logic [31:0] lead;
    logic [31:0] excluded;
    run_model_case(name);
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, {name, " end"});
    read_value(REG_CNT_LATE_STEP, {name, " end"}, late);
    read_value(REG_LEAD_MIN, {name, " end"}, lead);
    read_value(REG_CNT_EXCLUDED, {name, " end"}, excluded);
    $display("%s: %0d steps dropped, smallest lead %0d chips since the case's last snapshot, %0d paths left out of the list",
             name, late, $signed(lead[7:0]), excluded);

    // The model gives alias_raise's count as a range after its L_min raise, which the case's own reads judge.
    if (name == "alias_raise") return;
    register_checks++;
    if (late != 0) fail($sformatf("%s: %0d steps dropped, the model drops none", name, late));

    // the run must have reached the bounds of the sample timing
    register_checks++;
    if (!case_timed || timing_gap_min != SAMPLE_GAP_MIN || timing_spread_max != GRID_SPREAD_MAX) begin
      fail($sformatf("%s: sample timing with gaps from %0d cycles and a spread of %0d cycles, not at the bounds",
                     name, timing_gap_min, timing_spread_max));
    end
  endtask

  // commits, table accesses and snapshots across resets

  // recent clk and pclk edges
  localparam int EDGE_RING = 256;
  realtime clk_edge_time [EDGE_RING];
  realtime pclk_edge_time [EDGE_RING];
  int unsigned clk_edge_count = 0;
  int unsigned pclk_edge_count = 0;

  always @(posedge clk) begin
    clk_edge_time[clk_edge_count % EDGE_RING] = $realtime;
    clk_edge_count++;
  end

  // time of the k-th clk edge after t, or NEVER when it has not passed or has left the ring
  function automatic realtime clk_edge_after(realtime t, int k);
    int unsigned oldest;
    oldest = (clk_edge_count > EDGE_RING) ? clk_edge_count - EDGE_RING : 0;
    for (int unsigned n = oldest; n < clk_edge_count; n++) begin
      if (clk_edge_time[n % EDGE_RING] > t + 0.001) begin
        if (n + k - 1 < clk_edge_count) return clk_edge_time[(n + k - 1) % EDGE_RING];
        return NEVER;
      end
    end
    return NEVER;
  endfunction

  // pclk edges in (from, to]
  function automatic int pclk_edges_between(realtime from, realtime to);
    int count;
    int unsigned oldest;
    count = 0;
    oldest = (pclk_edge_count > EDGE_RING) ? pclk_edge_count - EDGE_RING : 0;
    for (int unsigned n = oldest; n < pclk_edge_count; n++) begin
      if (pclk_edge_time[n % EDGE_RING] > from + 0.001 && pclk_edge_time[n % EDGE_RING] <= to + 0.001) count++;
    end
    return count;
  endfunction

  function automatic realtime pclk_edge_after(realtime t);
    int unsigned oldest;
    oldest = (pclk_edge_count > EDGE_RING) ? pclk_edge_count - EDGE_RING : 0;
    for (int unsigned n = oldest; n < pclk_edge_count; n++) begin
      if (pclk_edge_time[n % EDGE_RING] > t + 0.001) return pclk_edge_time[n % EDGE_RING];
    end
    return NEVER;
  endfunction

  // The bench cannot see the shadow load, so it places the load a fixed number of clk edges
  // after the pclk edge that takes the setup phase. Every undisturbed commit of the run fits
  // that number, together with the pclk edges from the load to the end of the write. A count
  // that some commit contradicts is dropped.
  localparam int LOAD_EDGES_MAX = 8;
  realtime access_accept_at = NEVER;
  logic [11:0] access_accept_addr = '0;
  logic [31:0] access_accept_data = '0;
  bit access_disturbed = 1'b0;
  int load_fits [LOAD_EDGES_MAX + 1];
  bit load_fit_ok [LOAD_EDGES_MAX + 1];
  int load_fit_commits = 0;

  initial begin
    foreach (load_fit_ok[k]) load_fit_ok[k] = 1'b1;
  end

  always @(negedge rst_n or negedge presetn) access_disturbed = 1'b1;

  always @(posedge pclk) begin
    realtime load;
    int edges;
    pclk_edge_time[pclk_edge_count % EDGE_RING] = $realtime;
    pclk_edge_count++;

    // setup phase taken at this edge
    if (apb_psel === 1'b1 && apb_penable === 1'b0 && presetn) begin
      access_accept_at = $realtime;
      access_accept_addr = apb_paddr;
      access_accept_data = apb_pwdata;
      access_disturbed = 1'b0;
    end

    // an undisturbed settings commit ends
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pslverr === 1'b0 &&
        apb_pwrite === 1'b1 && apb_paddr == REG_CMD && access_accept_addr == REG_CMD &&
        access_accept_data[2:0] == 3'b001 && !access_disturbed && rst_n && presetn) begin
      for (int k = 1; k <= LOAD_EDGES_MAX; k++) begin
        load = clk_edge_after(access_accept_at, k);
        edges = (load < $realtime) ? pclk_edges_between(load, $realtime) : -1;
        if (load_fit_commits == 0) load_fits[k] = edges;
        else if (load_fits[k] != edges) load_fit_ok[k] = 1'b0;
      end
      load_fit_commits++;
    end
  end

  // core resets across settings commits, judged once the whole sweep has run
  localparam int MAX_RESET_COMMITS = 64;
  localparam realtime ANSWER_CROSSING = 4.0 * 20.0;
  int reset_commit_count = 0;
  realtime reset_commit_load [MAX_RESET_COMMITS][LOAD_EDGES_MAX + 1];
  realtime reset_commit_reset [MAX_RESET_COMMITS];
  logic reset_commit_error [MAX_RESET_COMMITS];
  string reset_commit_what [MAX_RESET_COMMITS];

  task automatic note_core_reset_commit(string what, realtime setup_at, logic error);
    int i;
    bit accepted;
    i = reset_commit_count;
    if (i >= MAX_RESET_COMMITS) begin
      fail($sformatf("%s: more than %0d commits across a core reset", what, MAX_RESET_COMMITS));
      return;
    end
    accepted = access_accept_at > setup_at && access_accept_addr == REG_CMD;
    for (int k = 1; k <= LOAD_EDGES_MAX; k++) begin
      reset_commit_load[i][k] = accepted ? clk_edge_after(access_accept_at, k) : NEVER;
    end
    reset_commit_reset[i] = core_reset_at;
    reset_commit_error[i] = error;
    reset_commit_what[i] = what;
    reset_commit_count = i + 1;
  endtask

  // A commit that the core had not answered when rst_n fell ends with PSLVERR, and one answered
  // four pclk cycles or more before it ends with OKAY. The core answers as it loads the shadows.
  task automatic judge_core_reset_commits();
    int fitting;
    int loaded_count;
    int either;
    int okay;
    realtime load;
    bit loaded;
    bit first;
    string fits;

    fits = "";
    fitting = 0;
    for (int k = 1; k <= LOAD_EDGES_MAX; k++) begin
      if (load_fit_ok[k] && load_fits[k] > 0) begin
        fitting++;
        fits = {fits, $sformatf(" %0d+%0d", k, load_fits[k])};
      end
    end
    register_checks++;
    $display("shadow load placed from %0d undisturbed commits, clk and pclk edge counts that fit:%s", load_fit_commits, fits);
    if (load_fit_commits < 8 || fitting == 0) begin
      fail($sformatf("shadow load cannot be placed: %0d undisturbed commits, %0d fitting edge counts", load_fit_commits, fitting));
      return;
    end

    okay = 0;
    either = 0;
    loaded_count = 0;
    for (int i = 0; i < reset_commit_count; i++) begin
      register_checks++;
      first = 1'b1;
      loaded = 1'b0;
      load = NEVER;
      for (int k = 1; k <= LOAD_EDGES_MAX; k++) begin
        if (!(load_fit_ok[k] && load_fits[k] > 0)) continue;
        if (first) begin
          load = reset_commit_load[i][k];
          loaded = load < reset_commit_reset[i];
          first = 1'b0;
        end else if ((reset_commit_load[i][k] < reset_commit_reset[i]) != loaded) begin
          fail($sformatf("%s: the fitting edge counts disagree on whether the core loaded the shadows before the reset",
                         reset_commit_what[i]));
        end
      end
      if (loaded) loaded_count++;
      if (!reset_commit_error[i]) okay++;
      if (loaded && reset_commit_reset[i] - load < ANSWER_CROSSING) begin
        either++;
        $display("%s: rst_n fell %0.1f ns after the shadow load, PSLVERR %b", reset_commit_what[i],
                 reset_commit_reset[i] - load, reset_commit_error[i]);
      end
      if (loaded && reset_commit_reset[i] - load >= ANSWER_CROSSING && reset_commit_error[i]) begin
        fail($sformatf("%s: rst_n fell %0.1f ns after the shadow load, commit ended with PSLVERR instead of OKAY",
                       reset_commit_what[i], reset_commit_reset[i] - load));
      end else if (!loaded && !reset_commit_error[i]) begin
        fail($sformatf("%s: rst_n fell before the shadow load, commit ended without PSLVERR", reset_commit_what[i]));
      end
    end
    $display("core reset across a commit: %0d of %0d resets after the shadow load, %0d of them within %0.0f ns, %0d commits ended OKAY",
             loaded_count, reset_commit_count, either, ANSWER_CROSSING, okay);
  endtask

  // APB reset at a swept time after the setup phase of the transfer in flight, then
  // presetn held for its minimum length and a random part of a cycle
  localparam realtime SWEEP_STEP = 8.0;
  realtime apb_reset_at = 0.0;

  always @(negedge presetn) apb_reset_at = $realtime;

  task automatic apb_reset_into_transfer(int offset, output realtime setup_at);
    wait (apb_psel === 1'b1);
    setup_at = $realtime;
    #(SWEEP_STEP * (real'(offset) + real'(random_range(2, 98)) / 100.0));
    presetn = 1'b0;
    #(20.0 * (real'(APB_RESET_MIN) + real'(random_range(2, 98)) / 100.0));
    presetn = 1'b1;
  endtask

  // read in the first pclk cycle after presetn rises, with at most max_waits wait states
  task automatic read_after_reset(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, int max_waits,
                                  string what, output logic [31:0] value);
    realtime called;
    realtime setup_edge;
    int waits;
    called = $realtime;
    read_expect(addr, want, mask, 1'b0, what, value);
    setup_edge = pclk_edge_after(called);
    waits = int'($floor(($realtime - setup_edge) / 20.0 + 0.01)) - 2;
    register_checks++;
    if (waits > max_waits) fail($sformatf("%s: read of 0x%03h took %0d wait states, at most %0d allowed", what, addr, waits, max_waits));
  endtask

  // the two sets of settings that the sweep alternates between
  localparam logic [31:0] SWEEP_CTRL [2] = '{32'h0000_0711, 32'h0000_0B21};
  localparam logic [31:0] SWEEP_LEAD [2] = '{32'h0000_280A, 32'h0000_200C};
  localparam logic [31:0] SWEEP_CODE [2][3] = '{'{32'h0012_3456, 32'h0022_2222, 32'h0044_4444},
                                                '{32'h0056_7890, 32'h0033_3333, 32'h0044_4444}};
  localparam logic [31:0] SWEEP_GAIN [2][3] = '{'{32'h0003_0015, 32'h0006_0000, 32'h0000_0013},
                                                '{32'h0105_0000, 32'h0007_001B, 32'h0000_0013}};

  // Each user's path has a weight at its own antennas only: user 0 at antenna 0, user 1 at
  // antenna 1 and user 2, whose gain never changes, at antennas 2 and 3. An antenna that
  // cancels then shows whether its user's chips are zero, and antennas 2 and 3 show the
  // enables and the scale.
  task automatic sweep_table(string what);
    table_write(8'd0, geometry_word(0, 3, 1), what);
    table_write(8'd1, 64'h0000_0000_0000_64C4, what);
    table_write(8'd2, geometry_word(1, 5, 4), what);
    table_write(8'd3, 64'h0000_0000_A646_0000, what);
    table_write(8'd4, geometry_word(2, 7, 6), what);
    table_write(8'd5, 64'hBA28_5032_0000_0000, what);
    write_expect(REG_CMD, CMD_TABLE, 1'b0, what);
    wait_idle(what);
  endtask

  task automatic sweep_write_settings(int set, string what);
    write_expect(REG_CTRL, SWEEP_CTRL[set], 1'b0, what);
    write_expect(REG_LEAD, SWEEP_LEAD[set], 1'b0, what);
    for (int u = 0; u < 3; u++) begin
      write_expect(REG_USER_CODE + 12'(16 * u), SWEEP_CODE[set][u], 1'b0, what);
      write_expect(REG_USER_TIMING + 12'(16 * u), 32'h1, 1'b0, what);
      write_expect(REG_USER_GAIN + 12'(16 * u), SWEEP_GAIN[set][u], 1'b0, what);
      write_expect(REG_USER_ENABLE + 12'(16 * u), 32'h1, 1'b0, what);
    end
  endtask

  // outputs against inputs, per sample block and antenna
  localparam int SAMPLES_PER_BLOCK = 512;
  localparam int SWEEP_BLOCKS = 32;
  localparam int WINDOW_FIRST = 160;
  localparam int WINDOW_LAST = 480;
  bit sweep_monitor = 1'b0;
  int sweep_index = -1;
  int sweep_out_index [4] = '{-1, -1, -1, -1};
  logic [47:0] sweep_input [RING][4];
  int sweep_input_index [RING];
  int sweep_tail = 0;
  int sweep_head [4] = '{0, 0, 0, 0};
  int block_samples [SWEEP_BLOCKS][4];
  int block_differ [SWEEP_BLOCKS][4];
  int block_low_zeros [SWEEP_BLOCKS][4];

  function automatic int trailing_zeros_24(logic [23:0] value);
    for (int b = 0; b < 24; b++) if (value[b]) return b;
    return 24;
  endfunction

  task automatic clear_block_stats();
    for (int b = 0; b < SWEEP_BLOCKS; b++) begin
      for (int k = 0; k < 4; k++) begin
        block_samples[b][k] = 0;
        block_differ[b][k] = 0;
        block_low_zeros[b][k] = 24;
      end
    end
  endtask

  always @(posedge clk) begin
    int slot;
    int block;
    int offset;
    logic [23:0] diff_i;
    logic [23:0] diff_q;
    logic [47:0] in;
    if (sweep_monitor) begin

      // sample taken at this edge
      if (fe_valid[0] === 1'b1) begin
        if (fe_frame_sync === 1'b1) sweep_index = 0;
        else if (sweep_index >= 0) sweep_index++;
        slot = sweep_tail % RING;
        for (int k = 0; k < 4; k++) sweep_input[slot][k] = {fe_q[k], fe_i[k]};
        sweep_input_index[slot] = sweep_index;
        sweep_tail++;
      end

      // cleaned samples
      for (int k = 0; k < 4; k++) begin
        if (dm_valid[k] === 1'b1 && sweep_head[k] != sweep_tail) begin
          slot = sweep_head[k] % RING;
          sweep_head[k]++;
          sweep_out_index[k] = sweep_input_index[slot];
          if (sweep_input_index[slot] < 0) continue;
          block = sweep_input_index[slot] / SAMPLES_PER_BLOCK;
          offset = sweep_input_index[slot] % SAMPLES_PER_BLOCK;
          if (block >= SWEEP_BLOCKS || offset < WINDOW_FIRST || offset >= WINDOW_LAST) continue;
          in = sweep_input[slot][k];
          diff_i = in[23:0] - dm_i[k];
          diff_q = in[47:24] - dm_q[k];
          block_samples[block][k]++;
          if (diff_i != 0 || diff_q != 0) block_differ[block][k]++;
          if (dm_i[k] != 24'h7F_FFFF && dm_i[k] != 24'h80_0000 && diff_i != 0 &&
              trailing_zeros_24(diff_i) < block_low_zeros[block][k]) block_low_zeros[block][k] = trailing_zeros_24(diff_i);
          if (dm_q[k] != 24'h7F_FFFF && dm_q[k] != 24'h80_0000 && diff_q != 0 &&
              trailing_zeros_24(diff_q) < block_low_zeros[block][k]) block_low_zeros[block][k] = trailing_zeros_24(diff_q);
        end
      end
    end
  end

  // decoder words of users 0 to 2 for every block from block 2, early in block B-2
  bit feeder_on = 1'b0;

  initial begin
    int block;
    logic [31:0] bits;
    forever begin
      wait (feeder_on);
      block = 2;
      while (feeder_on) begin
        wait (!feeder_on || sweep_index >= SAMPLES_PER_BLOCK * (block - 2) + 32);
        if (!feeder_on) break;
        bits = random_word();
        for (int u = 0; u < 3; u++) dec_send({12'h0, 2'b00, 1'b1, bits[u], 5'h0, 3'(u), 8'(block % 150)});
        block++;
      end
    end
  end

  // an antenna that passes, or cancels a nonzero word with the given scale
  task automatic judge_antenna_block(int block, int antenna, bit cancel, int scale, string what);
    register_checks++;
    if (block_samples[block][antenna] < WINDOW_LAST - WINDOW_FIRST - 8) begin
      fail($sformatf("%s: block %0d antenna %0d has only %0d judged samples", what, block, antenna, block_samples[block][antenna]));
    end else if (!cancel && block_differ[block][antenna] != 0) begin
      fail($sformatf("%s: block %0d antenna %0d should pass or subtract nothing, %0d of %0d samples changed",
                     what, block, antenna, block_differ[block][antenna], block_samples[block][antenna]));
    end else if (cancel && block_differ[block][antenna] * 4 < block_samples[block][antenna]) begin
      fail($sformatf("%s: block %0d antenna %0d should cancel a nonzero word, %0d of %0d samples changed",
                     what, block, antenna, block_differ[block][antenna], block_samples[block][antenna]));
    end else if (cancel && scale >= 0 && block_low_zeros[block][antenna] != scale) begin
      fail($sformatf("%s: block %0d antenna %0d subtracts with scale %0d, expected %0d",
                     what, block, antenna, block_low_zeros[block][antenna], scale));
    end
  endtask

  task automatic wait_outputs(int index);
    wait (sweep_out_index[0] >= index && sweep_out_index[1] >= index && sweep_out_index[2] >= index &&
          sweep_out_index[3] >= index);
  endtask

  localparam int SWEEP_FIRST_BLOCK = 3;
  localparam int SWEEP_OFFSETS = 16;

  // APB reset across a stalled settings commit, with the core cancelling
  task automatic run_apb_reset_commit();
    int current;
    int next;
    int block;
    int held [SWEEP_BLOCKS];
    int lead;
    realtime setup_at;
    logic [31:0] value;
    logic error;
    logic done;
    bit accepted;
    string what;
    int kept;

    arm_watchdog(40000 + SAMPLE_INTERVAL * SAMPLES_PER_BLOCK * (SWEEP_FIRST_BLOCK + SWEEP_OFFSETS + 4));
    $display("phase: table of three users with their own antennas, first settings committed");
    wait_settled("before the APB reset sweep");
    sweep_table("sweep table");
    current = 0;
    sweep_write_settings(current, "first settings");
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "first settings");
    wait_status(32'h2, 32'h0, 200, "first settings");
    foreach (held[b]) held[b] = (b < SWEEP_FIRST_BLOCK) ? current : -1;
    clear_block_stats();
    sweep_index = -1;
    sweep_tail = 0;
    sweep_head = '{0, 0, 0, 0};
    sweep_out_index = '{-1, -1, -1, -1};
    sweep_monitor = 1'b1;
    random_mode = CHECK_NONE;
    random_end = 0;
    random_serial = 0;
    random_frame_sync = 1'b1;
    drive_random = 1'b1;
    drive_gap = 0;
    drive_on = 1'b1;
    feeder_on = 1'b1;

    kept = 0;
    $display("phase: APB reset across a settings commit, %0d offsets of %0.1f ns", SWEEP_OFFSETS, SWEEP_STEP);
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      block = SWEEP_FIRST_BLOCK + offset;
      what = $sformatf("APB reset %0.0f ns into a commit", SWEEP_STEP * offset);
      next = 1 - current;
      sweep_write_settings(next, what);

      // commit in the middle of the block, so that the users' gains apply from block + 2
      wait (sweep_index >= SAMPLES_PER_BLOCK * block + 64);
      fork
        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
        apb_reset_into_transfer(offset, setup_at);
      join
      accepted = access_accept_at > setup_at && access_accept_addr == REG_CMD;
      register_checks++;
      if (done && error) fail($sformatf("%s: commit ended with PSLVERR with the core running", what));
      if (accepted) current = next;
      else kept++;
      held[block] = current;
      $display("%s: presetn fell %0.1f ns after the setup phase, %s, settings %0d expected",
               what, (apb_reset_at - setup_at), accepted ? "after the setup phase was taken" : "before the setup phase was taken",
               current);

      // the APB side at its defaults
      read_after_reset(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 4, {what, ": CTRL in the first cycle after it"}, value);
      check_apb_defaults({what, ": APB registers after it"});

      // the scheduler on the committed L_max
      wait (sweep_index >= SAMPLES_PER_BLOCK * block + WINDOW_FIRST);
      write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
      wait (sweep_index >= SAMPLES_PER_BLOCK * block + WINDOW_LAST - 64);
      write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
      read_value(REG_LEAD_MIN, what, value);
      lead = int'($signed(value[7:0]));
      register_checks++;
      if (lead != int'(SWEEP_LEAD[current][13:8])) begin
        fail($sformatf("%s: smallest lead %0d chips, settings %0d have L_max %0d", what, lead, current, SWEEP_LEAD[current][13:8]));
      end

      // enables and scale at antennas 2 and 3, users' gains of the commit two blocks back
      wait_outputs(SAMPLES_PER_BLOCK * block + WINDOW_LAST);
      judge_antenna_block(block, 2, SWEEP_CTRL[current][10], int'(SWEEP_CTRL[current][7:4]), {what, ": CTRL"});
      judge_antenna_block(block, 3, SWEEP_CTRL[current][11], int'(SWEEP_CTRL[current][7:4]), {what, ": CTRL"});
      if (held[block - 2] >= 0) begin
        judge_antenna_block(block, 0, SWEEP_GAIN[held[block - 2]][0][5:0] != 0, -1, $sformatf("user gains of block %0d", block - 2));
        judge_antenna_block(block, 1, SWEEP_GAIN[held[block - 2]][1][5:0] != 0, -1, $sformatf("user gains of block %0d", block - 2));
      end
    end

    // users' gains of the last two commits
    for (block = SWEEP_FIRST_BLOCK + SWEEP_OFFSETS; block < SWEEP_FIRST_BLOCK + SWEEP_OFFSETS + 2; block++) begin
      wait_outputs(SAMPLES_PER_BLOCK * block + WINDOW_LAST);
      judge_antenna_block(block, 0, SWEEP_GAIN[held[block - 2]][0][5:0] != 0, -1, $sformatf("user gains of block %0d", block - 2));
      judge_antenna_block(block, 1, SWEEP_GAIN[held[block - 2]][1][5:0] != 0, -1, $sformatf("user gains of block %0d", block - 2));
    end
    $display("APB reset across a commit: %0d of %0d commits kept the old settings", kept, SWEEP_OFFSETS);
    feeder_on = 1'b0;
    sweep_monitor = 1'b0;
    stop_samples();
    drain();
  endtask

  localparam int TABLE_OFFSETS = 18;

  // APB reset across table writes, table reads and snapshots, with the core running
  task automatic run_apb_reset_table();
    logic [63:0] word_zero;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] taken;
    logic [31:0] pending;
    logic error;
    logic done;
    realtime setup_at;
    bit accepted;
    int counts [4];
    int more [4];
    int total [4];
    int applied;
    string what;

    arm_watchdog(400000);
    wait_settled("before the APB reset sweep");
    pass_samples();
    word_zero = {random_word(), random_word() | 32'h1};
    table_write(8'd0, word_zero, "table word 0");

    // the write completes once with its own data, and the default address keeps its word
    $display("phase: APB reset across a table write, %0d offsets of %0.1f ns", TABLE_OFFSETS, SWEEP_STEP);
    applied = 0;
    for (int offset = 0; offset < TABLE_OFFSETS; offset++) begin
      what = $sformatf("APB reset %0.0f ns into a table write", SWEEP_STEP * offset);
      address = 8'(16 + offset);
      old_word = {random_word(), random_word()};
      do new_word = {random_word(), random_word()}; while (new_word[63:32] == old_word[63:32]);
      table_write(address, old_word, what);
      write_expect(REG_PT_ADDR, {24'h0, address}, 1'b0, what);
      write_expect(REG_PT_DATA_LO, new_word[31:0], 1'b0, what);
      fork
        bus(1'b1, REG_PT_DATA_HI, new_word[63:32], value, error, done);
        apb_reset_into_transfer(offset, setup_at);
      join
      accepted = access_accept_at > setup_at && access_accept_addr == REG_PT_DATA_HI;
      register_checks++;
      if (done && error) fail($sformatf("%s: table write ended with PSLVERR with the core running", what));
      if (accepted) applied++;
      read_after_reset(REG_PT_ADDR, 32'h0, 32'hFFFF_FFFF, 4, {what, ": PT_ADDR in the first cycle after it"}, value);
      read_expect(REG_PT_DATA_LO, word_zero[31:0], 32'hFFFF_FFFF, 1'b0, {what, ": word 0 after it"}, value);
      read_expect(REG_PT_DATA_HI, word_zero[63:32], 32'hFFFF_FFFF, 1'b0, {what, ": word 0 after it"}, value);
      table_read_expect(address, accepted ? new_word : old_word,
                        {what, accepted ? ": word written once with its own data" : ": word left as it was"});
    end
    $display("APB reset across a table write: %0d of %0d writes taken before the reset", applied, TABLE_OFFSETS);

    // the read leaves the table alone, and PT_DATA_HI reads its default until the next read
    $display("phase: APB reset across a table read, %0d offsets of %0.1f ns", TABLE_OFFSETS, SWEEP_STEP);
    applied = 0;
    for (int offset = 0; offset < TABLE_OFFSETS; offset++) begin
      what = $sformatf("APB reset %0.0f ns into a table read", SWEEP_STEP * offset);
      address = 8'(16 + offset);
      old_word = {random_word(), random_word() | 32'h1};
      table_write(address, old_word, what);
      write_expect(REG_PT_ADDR, {24'h0, address}, 1'b0, what);
      fork
        bus(1'b0, REG_PT_DATA_LO, '0, value, error, done);
        apb_reset_into_transfer(offset, setup_at);
      join
      accepted = access_accept_at > setup_at && access_accept_addr == REG_PT_DATA_LO;
      register_checks++;
      if (done && (error || value != old_word[31:0])) begin
        fail($sformatf("%s: read ended with PSLVERR %b and 0x%08h, expected OKAY and 0x%08h", what, error, value, old_word[31:0]));
      end
      if (accepted) applied++;
      read_after_reset(REG_PT_DATA_HI, 32'h0, 32'hFFFF_FFFF, 4, {what, ": PT_DATA_HI in the first cycle after it"}, value);
      read_expect(REG_PT_DATA_LO, word_zero[31:0], 32'hFFFF_FFFF, 1'b0, {what, ": word 0 after it"}, value);
      read_expect(REG_PT_DATA_HI, word_zero[63:32], 32'hFFFF_FFFF, 1'b0, {what, ": word 0 after it"}, value);
      table_read_expect(address, old_word, {what, ": word after it"});
    end
    $display("APB reset across a table read: %0d of %0d reads taken before the reset", applied, TABLE_OFFSETS);

    // the snapshot is taken once: CNT_SYNC holds the counts of the request, or of the one before
    $display("phase: APB reset across a snapshot, %0d offsets of %0.1f ns", TABLE_OFFSETS, SWEEP_STEP);
    counts = '{2, 1, 3, 1};
    inject_sync_errors(counts);
    total = counts;
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, "snapshot before the sweep");
    taken = count_bytes(total);
    read_expect(REG_CNT_SYNC, taken, '1, 1'b0, "CNT_SYNC before the sweep", value);
    applied = 0;
    for (int offset = 0; offset < TABLE_OFFSETS; offset++) begin
      what = $sformatf("APB reset %0.0f ns into a snapshot", SWEEP_STEP * offset);
      more = '{1, 0, 1, 2};
      if (offset % 2 == 1) more = '{0, 1, 0, 1};
      inject_sync_errors(more);
      for (int k = 0; k < 4; k++) total[k] += more[k];
      pending = count_bytes(total);
      fork
        bus(1'b1, REG_CMD, CMD_SNAPSHOT, value, error, done);
        apb_reset_into_transfer(offset, setup_at);
      join
      accepted = access_accept_at > setup_at && access_accept_addr == REG_CMD;
      register_checks++;
      if (done && error) fail($sformatf("%s: snapshot ended with PSLVERR with the core running", what));
      if (accepted) begin
        taken = pending;
        applied++;
      end
      read_after_reset(REG_CNT_SYNC, taken, '1, 4, {what, accepted ? ": counts of the request" : ": counts of the snapshot before"}, value);

      // no second snapshot after the reset
      more = '{1, 1, 1, 1};
      inject_sync_errors(more);
      for (int k = 0; k < 4; k++) total[k] += more[k];
      read_expect(REG_CNT_SYNC, taken, '1, 1'b0, {what, ": counts kept until the next request"}, value);
      write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, what);
      taken = count_bytes(total);
      read_expect(REG_CNT_SYNC, taken, '1, 1'b0, {what, ": counts of the next request"}, value);
    end
    $display("APB reset across a snapshot: %0d of %0d snapshots taken before the reset", applied, TABLE_OFFSETS);
    stop_samples();
    drain();
  endtask

  // snapshot registers, CNT_LATE_STEP to PERF_BUSY
  localparam int SNAPSHOT_REGISTERS = 13;

  function automatic logic [11:0] snapshot_address(int n);
    return REG_CNT_LATE_STEP + 12'(4 * n);
  endfunction

  function automatic logic [31:0] snapshot_void_value(int n);
    return (snapshot_address(n) == REG_LEAD_MIN) ? 32'h7F : 32'h0;
  endfunction

  // every snapshot register reads its void value with OKAY and without a wait state
  task automatic expect_snapshots_void(string what);
    logic [31:0] value;
    realtime called;
    for (int n = 0; n < SNAPSHOT_REGISTERS; n++) begin
      called = $realtime;
      read_expect(snapshot_address(n), snapshot_void_value(n), 32'hFFFF_FFFF, 1'b0, what, value);
      register_checks++;
      if ($realtime - pclk_edge_after(called) > 2.0 * 20.0 + 0.5) begin
        fail($sformatf("%s: snapshot read of 0x%03h waited", what, snapshot_address(n)));
      end
    end
  endtask

  // A core reset voids the snapshots until the next CMD[2], including copies that hold nonzero counts
  task automatic run_snapshot_void();
    logic [31:0] stale [SNAPSHOT_REGISTERS];
    logic [31:0] value;
    int counts [4];
    int differing;

    arm_watchdog(40000 + SAMPLE_INTERVAL * SAMPLES_PER_BLOCK * 6);
    wait_settled("before the snapshot void");

    // counts in every copy that the bench can drive
    $display("phase: snapshot of nonzero counts");
    sweep_table("snapshot void table");
    table_write(8'd6, geometry_word(3, 470, 0), "path beyond the buffer");
    table_write(8'd7, 64'h0000_0000_0000_0000, "path beyond the buffer");
    write_expect(REG_CMD, CMD_TABLE, 1'b0, "path beyond the buffer");
    wait_idle("path beyond the buffer");
    sweep_write_settings(0, "snapshot void settings");
    write_expect(REG_CTRL, 32'h0000_0FF1, 1'b0, "scale 15 at every antenna, so that outputs saturate");
    write_expect(REG_USER_TIMING + 12'(16 * 3), 32'h1, 1'b0, "user 3 without decoder words");
    write_expect(REG_USER_ENABLE + 12'(16 * 3), 32'h1, 1'b0, "user 3 without decoder words");
    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "snapshot void settings");
    wait_status(32'h2, 32'h0, 200, "snapshot void settings");
    sweep_index = -1;
    sweep_tail = 0;
    sweep_head = '{0, 0, 0, 0};
    sweep_monitor = 1'b1;
    clear_block_stats();
    random_mode = CHECK_NONE;
    random_end = 0;
    random_serial = 0;
    random_frame_sync = 1'b1;
    drive_random = 1'b1;
    drive_gap = 0;
    drive_on = 1'b1;
    feeder_on = 1'b1;
    wait (sweep_index >= 2 * SAMPLES_PER_BLOCK + 300);
    dec_send({12'h0, 4'b0010, 5'h0, 3'd4, 8'd100});
    dec_send({12'h0, 4'b0010, 5'h0, 3'd5, 8'd20});
    counts = '{3, 1, 4, 1};
    inject_sync_errors(counts);

    // a frame sync off the expected sample realigns the timing generator
    random_frame_sync = 1'b1;
    wait (sweep_index >= 0 && sweep_index < 8);
    feeder_on = 1'b0;
    wait_cycles(2000);
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, "snapshot of nonzero counts");
    differing = 0;
    for (int n = 0; n < SNAPSHOT_REGISTERS; n++) begin
      read_value(snapshot_address(n), "snapshot of nonzero counts", stale[n]);
      if (stale[n] != snapshot_void_value(n)) differing++;
      $display("snapshot 0x%03h before the core reset: 0x%08h", snapshot_address(n), stale[n]);
    end
    // CNT_LATE_STEP is the one copy that this stimulus leaves at 0
    register_checks++;
    if (differing < SNAPSHOT_REGISTERS - 1) begin
      fail($sformatf("only %0d snapshot registers hold a value other than their void value", differing));
    end

    // during the core reset, from the first STATUS read with bit 0 set
    $display("phase: snapshot registers during a core reset");
    stop_samples();
    drain();
    sweep_monitor = 1'b0;
    @(posedge clk);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    wait_status(32'h1, 32'h1, 200, "core in reset flag");
    expect_snapshots_void("snapshot registers in the core reset");
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b1, "snapshot request in the core reset");
    expect_snapshots_void("snapshot registers after a refused request");
    wait_cycles(CORE_RESET_MIN);
    #(clk_period * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b1;

    // after the reset, until a request completes
    $display("phase: snapshot registers after the core reset");
    expect_snapshots_void("snapshot registers in the first cycle after the core reset");
    wait_settled("after the core reset");
    pass_samples();
    counts = '{2, 5, 1, 3};
    inject_sync_errors(counts);
    wait_cycles(1200);
    expect_snapshots_void("snapshot registers before the next request");

    // a request brings real values again
    $display("phase: snapshot after the core reset");
    write_expect(REG_CMD, CMD_SNAPSHOT, 1'b0, "snapshot after the core reset");
    read_expect(REG_CNT_SYNC, count_bytes(counts), '1, 1'b0, "CNT_SYNC of the new snapshot", value);
    read_expect(REG_RTT, 32'h0505_0505, '1, 1'b0, "RTT of the new snapshot", value);
    read_expect(REG_CNT_LIST, 32'h0, '1, 1'b0, "CNT_LIST of the new snapshot", value);
    read_expect(REG_PERF_JOBS, 32'h0, '1, 1'b0, "PERF_JOBS of the new snapshot", value);
    read_expect(REG_LEAD_MIN, 32'h7F, 32'hFF, 1'b0, "LEAD_MIN of the new snapshot", value);
    stop_samples();
    drain();
  endtask

  // Each sweep runs in a process of its own. Inlined into the main process, it made that
  // process too large for the C++ compiler to build in reasonable time.
  localparam int SWEEP_COMMIT = 1;
  localparam int SWEEP_TABLE = 2;
  localparam int SWEEP_SNAPSHOT = 3;
  int sweep_request = 0;
  bit sweep_done = 1'b0;

  initial begin
    wait (sweep_request == SWEEP_COMMIT);
    run_apb_reset_commit();
    sweep_done = 1'b1;
  end

  initial begin
    wait (sweep_request == SWEEP_TABLE);
    run_apb_reset_table();
    sweep_done = 1'b1;
  end

  initial begin
    wait (sweep_request == SWEEP_SNAPSHOT);
    run_snapshot_void();
    sweep_done = 1'b1;
  end

  task automatic run_reset_sweep(int request);
    sweep_done = 1'b0;
    sweep_request = request;
    wait (sweep_done);
  endtask

  task automatic run_chained_test(string name);
    case (name)
      "alias_raise", "lead_seven", "lead_eight": run_lead_case(name);
      "sample_timing": run_sample_timing();
      "antenna": run_model_case("antenna");
      "antenna_commit": run_antenna_commit();
      "antenna_reset": run_antenna_reset();
      "scale_commit": run_scale_commit();
      "first_commit": run_first_commit();
      "revision": run_revision();
      "apb_reset_commit": run_reset_sweep(SWEEP_COMMIT);
      "apb_reset_table": run_reset_sweep(SWEEP_TABLE);
      "snapshot_void": run_reset_sweep(SWEEP_SNAPSHOT);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // test selection

  initial begin
    for (int i = 0; i < 4; i++) begin
      fe_i[i] = '0;
      fe_q[i] = '0;
    end
    foreach (written_valid[i]) written_valid[i] = 1'b0;
    foreach (table_valid[i]) table_valid[i] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("cases=%s", case_root)) $display("cases from %s", case_root);
    random_state = next_random(32'h9E37_79B9 ^ seed);
    arm_watchdog(200000);
    $display("test %s, seed %0d, clk %.3f ns, pclk 20 ns from %.3f ns", test_name, seed, clk_period, pclk_offset);

    initial_resets();
    case (test_name)
      "workload": run_workload();
      "frame", "late", "collide", "bounds", "swap", "saturate_enable", "resync", "wrap": run_model_case(test_name);
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_mix": run_reset_mix();
      "status": run_status();
      "antenna", "antenna_commit", "antenna_reset", "scale_commit", "first_commit", "revision", "alias_raise", "lead_seven",
      "lead_eight", "sample_timing", "apb_reset_commit", "apb_reset_table", "snapshot_void": run_chained_test(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "status") run_bank_shares();
    if (test_name == "swap") begin
      // every update of the last steps before a swap to an empty table must land
      quiet_resets();
      run_model_case("drain");

      // the first step after a reset must land too when a restart stops the jobs
      quiet_resets();
      run_model_case("restart_drain");
    end

    // a second test in the same run, after both resets
    // further tests in the same run, each after both resets, named in a comma-separated list
    if ($value$plusargs("then=%s", then_list)) begin
      then_list = {then_list, ","};
      test_name = "";
      foreach (then_list[i]) begin
        if (then_list[i] != ",") begin
          test_name = {test_name, then_list[i]};
        end else if (test_name != "") begin
          quiet_resets();
          $display("test %s after both resets", test_name);
          run_chained_test(test_name);
          test_name = "";
        end
      end
    end
    $display("phase: done at cycle %0d, %0d core resets, %0d APB resets", cycle, core_resets, apb_resets);
    finish_run();
  end

endmodule
