--- a/tb/hpic_tb.sv
+++ b/tb/hpic_tb.sv
@@ -296,6 +296,26 @@
 
   bit core_window = 1'b0;
 
+  // CTRL commits that the bench makes while a model case runs, whose expectations
+  // cancel at every antenna. Each output is compared with the model where its antenna
+  // cancels and with its input where it passes.
+  localparam int MAX_COMMITS = 64;
+  localparam realtime NEVER = 1.0e18;
+  bit antenna_control = 1'b0;
+  logic [3:0] antenna_start = 4'hF;
+  int commit_count = 0;
+  bit commit_armed = 1'b0;
+  realtime commit_setup [MAX_COMMITS];
+  realtime commit_ready [MAX_COMMITS];
+  logic [3:0] commit_old [MAX_COMMITS];
+  logic [3:0] commit_new [MAX_COMMITS];
+  int commit_last_old [MAX_COMMITS];
+  int commit_first_new [MAX_COMMITS];
+  int commit_between [MAX_COMMITS];
+  realtime queue_time [RING];
+  logic [3:0] queue_old_seen [RING];
+  logic [3:0] queue_new_seen [RING];
+
   task automatic push_sample(int index, logic [1:0] mode, logic [191:0] data, logic [3:0] sync, logic frame);
     int slot;
     slot = queue_tail % RING;
@@ -312,6 +332,9 @@
     queue_data[slot] = data;
     queue_sync[slot] = sync;
     queue_drop_ok[slot] = core_window;
+    queue_time[slot] = $realtime;
+    queue_old_seen[slot] = 4'h0;
+    queue_new_seen[slot] = 4'h0;
     queue_tail = queue_tail + 1;
   endtask
 
@@ -375,6 +398,89 @@
                    signed_text(want_i), signed_text(want_q), signed_text(dm_i[antenna]), signed_text(dm_q[antenna])));
   endtask
 
+  // last logged commit whose setup phase began at or before the time, or -1
+  function automatic int commit_at(realtime at);
+    for (int i = commit_count - 1; i >= 0; i--) begin
+      if (commit_setup[i] <= at) return i;
+    end
+    return -1;
+  endfunction
+
+  // A sample presented before a commit's setup phase must see the old setting, one
+  // presented after PREADY rose the new one. In between either, but every antenna
+  // must switch at the same sample.
+  task automatic judge_antenna(int antenna, int slot);
+    logic [EXPECT_BITS-1:0] want;
+    logic [47:0] model_value;
+    logic [47:0] input_value;
+    logic [47:0] seen;
+    bit known;
+    bit as_model;
+    bit as_input;
+    bit old_on;
+    bit new_on;
+    int commit;
+    int index;
+    index = queue_index[slot];
+    want = case_expect[index];
+    model_value = want[48*antenna +: 48];
+    input_value = queue_data[slot][48*antenna +: 48];
+    seen = {dm_q[antenna], dm_i[antenna]};
+    known = want[192 + antenna];
+    as_model = known && seen === model_value;
+    as_input = seen === input_value;
+
+    // settings before and after the sample
+    commit = commit_at(queue_time[slot]);
+    if (commit < 0) begin
+      old_on = antenna_start[antenna];
+      new_on = old_on;
+    end else if (queue_time[slot] > commit_ready[commit]) begin
+      old_on = commit_new[commit][antenna];
+      new_on = old_on;
+    end else begin
+      old_on = commit_old[commit][antenna];
+      new_on = commit_new[commit][antenna];
+    end
+
+    if (old_on == new_on) begin
+      if (new_on && known) begin
+        sample_checks++;
+        if (!as_model) report_mismatch(antenna, index, CHECK_MODEL, model_value[23:0], model_value[47:24]);
+      end else if (!new_on) begin
+        sample_checks++;
+        if (!as_input) report_mismatch(antenna, index, CHECK_PASS, input_value[23:0], input_value[47:24]);
+      end
+    end else if (known) begin
+      sample_checks++;
+      if (!as_model && !as_input) begin
+        fail($sformatf("sample %0d antenna %0d inside commit %0d: I %s Q %s is neither the model's nor the input",
+                       index, antenna, commit, signed_text(seen[23:0]), signed_text(seen[47:24])));
+      end else if (model_value != input_value) begin
+        if (as_model == new_on) queue_new_seen[slot][antenna] = 1'b1;
+        else queue_old_seen[slot][antenna] = 1'b1;
+      end
+    end
+  endtask
+
+  // one sample inside a commit: all antennas on one setting, and the switch kept in order
+  task automatic judge_switch(int slot);
+    int commit;
+    int index;
+    index = queue_index[slot];
+    commit = commit_at(queue_time[slot]);
+    if (commit < 0 || queue_time[slot] > commit_ready[commit]) return;
+    commit_between[commit]++;
+    if (queue_old_seen[slot] != 0 && queue_new_seen[slot] != 0) begin
+      fail($sformatf("sample %0d inside commit %0d: antennas %b show the new setting and antennas %b the old one",
+                     index, commit, queue_new_seen[slot], queue_old_seen[slot]));
+    end
+    if (queue_new_seen[slot] != 0 && (commit_first_new[commit] < 0 || index < commit_first_new[commit])) begin
+      commit_first_new[commit] = index;
+    end
+    if (queue_old_seen[slot] != 0 && index > commit_last_old[commit]) commit_last_old[commit] = index;
+  endtask
+
   // judge no output before the core reset has acted, since the design may start in any state
   bit core_reset_seen = 1'b0;
 
@@ -407,7 +513,10 @@
             fail($sformatf("sample %0d antenna %0d: dm_sync %b, fe_sync was %b",
                            queue_index[slot], k, dm_sync[k], queue_sync[slot][k]));
           end
-          if (queue_mode[slot] == CHECK_MODEL) begin
+          if (queue_mode[slot] == CHECK_MODEL && antenna_control) begin
+            judge_antenna(k, slot);
+            if (k == 3) judge_switch(slot);
+          end else if (queue_mode[slot] == CHECK_MODEL) begin
             want = case_expect[queue_index[slot]];
             if (want[192 + k]) begin
               sample_checks++;
@@ -550,7 +659,7 @@
   task automatic load_steps(string name);
     string path;
     int handle;
-    path = {"tests/cases/steps/", name, ".hex"};
+    path = {case_root, "steps/", name, ".hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       $display("BENCH FAIL: step timing file %s is missing", path);
@@ -725,6 +834,7 @@
   localparam int PLAY_DECODER_ONLY = 1;
   localparam int PLAY_SKIP_SETTINGS = 2;
   localparam int PLAY_NO_COMMIT = 3;
+  localparam int PLAY_KEEP_CTRL = 4;
 
   int event_next = 0;
 
@@ -804,6 +914,7 @@
     if (play == PLAY_SKIP_SETTINGS && number < case_setup_count && op == OP_WRITE && is_settings_register(addr)) begin
       return;
     end
+    if (play == PLAY_KEEP_CTRL && number < case_setup_count && op == OP_WRITE && addr == REG_CTRL) return;
 
     // Leave out settings commits and the model's reads, which assume the committed settings.
     if (play == PLAY_NO_COMMIT) begin
@@ -949,7 +1060,7 @@
   // APB registers after an APB reset
   task automatic check_apb_defaults(string what);
     logic [31:0] value;
-    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
+    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, what, value);
     read_expect(REG_LEAD, LEAD_DEFAULT, 32'hFFFF_FFFF, 1'b0, what, value);
     read_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, 1'b0, what, value);
     read_expect(REG_STATUS, 32'h0, 32'h0000_000A, 1'b0, what, value);
@@ -1279,7 +1390,7 @@
         pulse_apb_reset(APB_RESET_MIN + random_range(0, 4));
       end
     join
-    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the APB reset", value);
+    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the APB reset", value);
     check_apb_defaults("after the APB reset");
     read_expect(REG_STATUS, 32'h10, 32'h1F, 1'b0, "STATUS after the APB reset", value);
 
@@ -1468,7 +1579,7 @@
     random_start_state(1'b1, "random start state");
     wait_cycles(random_range(2000, 12000));
     pulse_apb_reset(APB_RESET_MIN);
-    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the short APB reset", value);
+    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after the short APB reset", value);
     check_apb_defaults("after the short APB reset");
     read_expect(REG_STATUS, 32'h10, 32'h1F, 1'b0, "STATUS after the short APB reset", value);
     wait_cycles(random_range(1000, 3000));
@@ -1489,7 +1600,7 @@
         pulse_apb_reset(APB_RESET_MIN);
       end
     join
-    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after both resets", value);
+    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL in the first cycle after both resets", value);
     wait_settled("after both resets");
     check_apb_defaults("after both resets");
     check_core_cleared("after both resets");
@@ -1752,6 +1863,279 @@
     drain();
   endtask
 
+  // release 1.3 antenna enables
+
+  realtime core_reset_at = 0.0;
+  realtime ready_at = 0.0;
+
+  always @(negedge rst_n) core_reset_at = $realtime;
+
+  always @(posedge apb_pready) ready_at = $realtime;
+
+  // setup phase and PREADY of a logged commit
+  always @(posedge apb_psel) begin
+    if (commit_armed) commit_setup[commit_count - 1] = $realtime;
+  end
+
+  always @(posedge apb_pready) begin
+    if (commit_armed && apb_psel) commit_ready[commit_count - 1] = $realtime;
+  end
+
+  // write CTRL, commit it and log the commit for the output checks
+  task automatic logged_commit(logic [31:0] ctrl, string what);
+    logic [31:0] value;
+    logic error;
+    logic done;
+    int i;
+    write_expect(REG_CTRL, ctrl, 1'b0, what);
+    i = commit_count;
+    if (i >= MAX_COMMITS) begin
+      fail($sformatf("%s: more than %0d logged commits", what, MAX_COMMITS));
+      return;
+    end
+    commit_old[i] = (i == 0) ? antenna_start : commit_new[i - 1];
+    commit_new[i] = cancelling(ctrl);
+    commit_setup[i] = NEVER;
+    commit_ready[i] = NEVER;
+    commit_last_old[i] = -1;
+    commit_first_new[i] = -1;
+    commit_between[i] = 0;
+    commit_count = i + 1;
+    commit_armed = 1'b1;
+    bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
+    commit_armed = 1'b0;
+    register_checks++;
+    if (!done || error) fail($sformatf("%s: commit ended with PSLVERR %b done %b", what, error, done));
+    if (commit_setup[i] == NEVER || commit_ready[i] == NEVER) fail($sformatf("%s: no setup phase or PREADY edge seen", what));
+    wait_status(32'h2, 32'h0, 200, what);
+  endtask
+
+  // Every commit keeps its switch in sample order; report where each one switched.
+  task automatic report_switches();
+    for (int i = 0; i < commit_count; i++) begin
+      register_checks++;
+      if (commit_first_new[i] >= 0 && commit_last_old[i] >= commit_first_new[i]) begin
+        fail($sformatf("commit %0d: sample %0d shows the old setting after sample %0d showed the new one",
+                       i, commit_last_old[i], commit_first_new[i]));
+      end
+      $display("commit %0d: cancelling %b to %b, PREADY %0.1f clk cycles after the setup phase, %0d samples between, last old %0d, first new %0d",
+               i, commit_old[i], commit_new[i], (commit_ready[i] - commit_setup[i]) / clk_period,
+               commit_between[i], commit_last_old[i], commit_first_new[i]);
+    end
+  endtask
+
+  // CTRL commits while the workload's samples flow, at phases spread over the sample period
+  task automatic run_antenna_commit();
+    logic [31:0] ctrl;
+    logic [3:0] flip;
+    int at;
+    load_case("workload");
+    arm_watchdog(60000 + 20 * case_sample_count + 4000 * case_setup_count);
+    $display("phase: set-up of workload");
+    start_case(PLAY_ALL);
+    ctrl = written_value[REG_CTRL >> 2];
+    register_checks++;
+    if (cancelling(ctrl) != 4'hF) fail($sformatf("workload set-up wrote CTRL 0x%08h, not cancelling at every antenna", ctrl));
+    antenna_start = cancelling(ctrl);
+    commit_count = 0;
+    antenna_control = 1'b1;
+
+    $display("phase: commits of CTRL[11:8] in mid-traffic");
+    for (int n = 0; 640 + 150 * n < case_sample_count - 64; n++) begin
+      at = 640 + 150 * n;
+      play_until(at, PLAY_ALL);
+      wait_cycles(random_range(0, 2 * SAMPLE_INTERVAL - 1));
+
+      // flip two or more enables, and turn the canceller off for every fourth commit
+      do flip = 4'(random_range(1, 15)); while ($countones(flip) < 2);
+      ctrl[11:8] = ctrl[11:8] ^ flip;
+      ctrl[0] = (n % 4 != 3);
+      $display("commit %0d at sample %0d: CTRL 0x%03h", n, presented, ctrl[11:0]);
+      logged_commit(ctrl, $sformatf("commit %0d", n));
+    end
+
+    play_until(case_sample_count, PLAY_ALL);
+    while (event_next < case_event_count) begin
+      run_event(event_next, PLAY_ALL);
+      event_next++;
+    end
+    stop_samples();
+    drain();
+    report_switches();
+    antenna_control = 1'b0;
+  endtask
+
+  // the CTRL value that a case's set-up writes
+  function automatic logic [31:0] case_setup_ctrl();
+    for (int n = 0; n < case_setup_count; n++) begin
+      if (case_events[n][119:112] == OP_WRITE && case_events[n][107:96] == REG_CTRL) return case_events[n][95:64];
+    end
+    return CTRL_DEFAULT;
+  endfunction
+
+  // random samples that must pass unchanged, with the core unaligned
+  task automatic pass_samples();
+    random_mode = CHECK_PASS;
+    random_end = 0;
+    random_serial = 0;
+    drive_random = 1'b1;
+    drive_gap = 0;
+    drive_on = 1'b1;
+  endtask
+
+  // a random CTRL value with every field in use
+  function automatic logic [31:0] random_ctrl(bit enable);
+    return {20'h0, 4'(random_range(0, 15)), 4'(random_range(0, 15)), 3'h0, enable};
+  endfunction
+
+  // CTRL through resets: the APB reset in each cycle of a commit, a commit after it, the core
+  // reset in each cycle of a commit, and accesses in the first cycle after each reset
+  task automatic run_antenna_reset();
+    logic [31:0] ctrl;
+    logic [31:0] fresh;
+    logic [31:0] value;
+    logic error;
+    logic done;
+    realtime started;
+    realtime setup_at;
+    int offsets;
+    int refused;
+    string what;
+
+    // Present no sample before the workload, whose slot flag must meet readout index 0.
+    arm_watchdog(400000);
+
+    // length of an undisturbed commit
+    write_expect(REG_CTRL, random_ctrl(1'b1), 1'b0, "commit without a reset");
+    started = $realtime;
+    write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "commit without a reset");
+    offsets = int'(($realtime - started) / clk_period) + 8;
+    wait_status(32'h2, 32'h0, 200, "commit without a reset");
+
+    // APB reset in each cycle of a commit, then CTRL in the first cycle after it
+    $display("phase: APB reset across a settings commit, %0d offsets", offsets);
+    for (int offset = 0; offset < offsets; offset++) begin
+      what = $sformatf("APB reset %0d clk cycles into a commit", offset);
+      write_expect(REG_CTRL, random_ctrl(random_range(0, 1)), 1'b0, what);
+      fork
+        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
+        begin
+          wait (apb_psel === 1'b1);
+          repeat (offset) @(posedge clk);
+          pulse_apb_reset(APB_RESET_MIN);
+        end
+      join
+      register_checks++;
+      if (done && error) fail($sformatf("%s: commit ended with PSLVERR with the core running", what));
+      if (offset % 2 == 0) begin
+        read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, {what, ": CTRL read in the first cycle after it"}, value);
+      end else begin
+        fresh = random_ctrl(random_range(0, 1));
+        write_expect(REG_CTRL, fresh, 1'b0, {what, ": CTRL write in the first cycle after it"});
+        read_expect(REG_CTRL, fresh, CTRL_FIELDS, 1'b0, {what, ": CTRL read back"}, value);
+      end
+      wait_status(32'h2, 32'h0, 200, what);
+      write_expect(REG_CMD, CMD_SETTINGS, 1'b0, {what, ": commit after it"});
+      wait_status(32'h2, 32'h0, 200, what);
+    end
+
+    // after an APB reset the field reads 0xF, and CTRL[0] set on it cancels at all four antennas
+    $display("phase: APB reset, then the workload with CTRL[0] set on the field's reset value");
+    pulse_apb_reset(APB_RESET_MIN);
+    read_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, 1'b0, "CTRL after the APB reset", value);
+    load_case("workload");
+    ctrl = value | (case_setup_ctrl() & 32'hF1);
+    write_expect(REG_CTRL, ctrl, 1'b0, "CTRL[0] and scale on the field's reset value");
+    antenna_start = 4'hF;
+    commit_count = 0;
+    antenna_control = 1'b1;
+    start_case(PLAY_KEEP_CTRL);
+    play_until(1280, PLAY_ALL);
+    stop_samples();
+    drain();
+    antenna_control = 1'b0;
+
+    // core reset in each cycle of a commit, then a commit once STATUS[0] is clear
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_settled("core reset after the workload");
+    pass_samples();
+    $display("phase: core reset across a settings commit, %0d offsets", offsets);
+    refused = 0;
+    for (int offset = 0; offset < offsets; offset++) begin
+      what = $sformatf("core reset %0d clk cycles into a commit", offset);
+      ctrl = random_ctrl(1'b1);
+      write_expect(REG_CTRL, ctrl, 1'b0, what);
+      fork
+        bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
+        begin
+          wait (apb_psel === 1'b1);
+          setup_at = $realtime;
+          repeat (offset) @(posedge clk);
+          pulse_core_reset(CORE_RESET_MIN);
+        end
+      join
+      register_checks++;
+      if (!done) fail($sformatf("%s: commit got no answer", what));
+      else if (!error && core_reset_at < ready_at) fail($sformatf("%s: reset before PREADY, commit ended without PSLVERR", what));
+      if (error) refused++;
+      $display("%s: reset %0.1f clk cycles after the setup phase, PSLVERR %b", what, (core_reset_at - setup_at) / clk_period, error);
+      read_expect(REG_CTRL, ctrl, CTRL_FIELDS, 1'b0, {what, ": CTRL on the APB side"}, value);
+      wait_settled(what);
+      write_expect(REG_CMD, CMD_SETTINGS, 1'b0, {what, ": commit once STATUS[0] is clear"});
+      wait_status(32'h2, 32'h0, 200, what);
+    end
+    $display("core reset across a commit: %0d of %0d commits refused", refused, offsets);
+
+    // CTRL read in the first cycle after a core reset, which leaves the APB copy
+    $display("phase: accesses in the first cycle after a core reset");
+    ctrl = random_ctrl(1'b1);
+    write_expect(REG_CTRL, ctrl, 1'b0, "CTRL before the core reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    read_expect(REG_CTRL, ctrl, CTRL_FIELDS, 1'b0, "CTRL read in the first cycle after the core reset", value);
+    wait_settled("after the core reset");
+    stop_samples();
+    drain();
+
+    // Commit the workload's settings with two antennas or more off in the first cycle after a
+    // core reset. Refused, it is repeated once STATUS[0] is clear. The replay then commits nothing.
+    load_case("workload");
+    event_next = 0;
+    while (event_next < case_setup_count) begin
+      run_event(event_next, PLAY_ALL);
+      event_next++;
+    end
+    ctrl = written_value[REG_CTRL >> 2];
+    do ctrl[11:8] = 4'(random_range(1, 14)); while ($countones(ctrl[11:8]) > 2);
+    write_expect(REG_CTRL, ctrl, 1'b0, "antenna enables before the core reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    bus(1'b1, REG_CMD, CMD_SETTINGS, value, error, done);
+    register_checks++;
+    if (!done) fail("commit in the first cycle after the core reset got no answer");
+    $display("commit of CTRL 0x%03h in the first cycle after the core reset: PSLVERR %b", ctrl[11:0], error);
+    wait_settled("after the first-cycle commit");
+    if (error) write_expect(REG_CMD, CMD_SETTINGS, 1'b0, "commit once STATUS[0] is clear");
+    wait_status(32'h2, 32'h0, 200, "after the first-cycle commit");
+
+    $display("phase: workload replayed without a commit, cancelling at antennas %b", cancelling(ctrl));
+    antenna_start = cancelling(ctrl);
+    commit_count = 0;
+    antenna_control = 1'b1;
+    start_case(PLAY_NO_COMMIT);
+    play_until(1536, PLAY_NO_COMMIT);
+    stop_samples();
+    drain();
+    antenna_control = 1'b0;
+  endtask
+
+  task automatic run_antenna_test(string name);
+    case (name)
+      "antenna": run_model_case("antenna");
+      "antenna_commit": run_antenna_commit();
+      "antenna_reset": run_antenna_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // test selection
 
   initial begin
@@ -1776,6 +2160,7 @@
       "reset_apb": run_reset_apb();
       "reset_mix": run_reset_mix();
       "status": run_status();
+      "antenna", "antenna_commit", "antenna_reset": run_antenna_test(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name == "status") run_bank_shares();
@@ -1788,6 +2173,13 @@
       quiet_resets();
       run_model_case("restart_drain");
     end
+
+    // a second test in the same run, after both resets
+    if ($value$plusargs("then=%s", test_name)) begin
+      quiet_resets();
+      $display("test %s after both resets", test_name);
+      run_antenna_test(test_name);
+    end
     $display("phase: done at cycle %0d, %0d core resets, %0d APB resets", cycle, core_resets, apb_resets);
     finish_run();
   end
--- a/tb/hpic_tb_pkg.sv
+++ b/tb/hpic_tb_pkg.sv
@@ -80,13 +80,22 @@
   localparam int ST_ALIGNED = 4;
 
   // register defaults after an APB reset
+  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0F00;
   localparam logic [31:0] LEAD_DEFAULT = 32'h0000_3008;
 
+  // CTRL bits that read back
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0FF1;
+
   // settings registers, which a settings commit carries to the core
   function automatic bit is_settings_register(logic [11:0] addr);
     return addr == REG_CTRL || addr == REG_LEAD || (addr >= 12'h100 && addr < 12'h180);
   endfunction
 
+  // antennas that cancel under a committed CTRL value
+  function automatic logic [3:0] cancelling(logic [31:0] ctrl);
+    return ctrl[0] ? ctrl[11:8] : 4'h0;
+  endfunction
+
   // next random value of a 32-bit xorshift sequence
   function automatic logic [31:0] next_random(logic [31:0] state);
     logic [31:0] value;
