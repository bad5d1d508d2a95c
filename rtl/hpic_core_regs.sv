// Core-side shadows, counters and snapshot

module hpic_core_regs (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // core access crossing, destination side
  input  logic                                       access_pending,
  output logic                                       access_ack,
  input  logic                                       op_settings,
  input  logic                                       op_commit,
  input  logic                                       op_snapshot,
  input  logic                                       op_write,
  input  logic                                       op_read,
  input  logic                                       set_enable,
  input  logic [3:0]                                 set_scale,
  input  logic [3:0]                                 set_antenna,
  input  logic [5:0]                                 set_lead_min,
  input  logic [5:0]                                 set_lead_max,
  input  hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user,
  input  logic [7:0]                                 table_addr,
  input  logic [63:0]                                table_data,
  output logic                                       answer_err,
  output logic [63:0]                                answer_data,

  // event crossing, source side
  output logic                                       event_start,
  input  logic                                       event_busy,
  output logic [5:0]                                 event_sent,

  // snapshot registers, CNT_LATE_STEP upwards
  output logic [12:0][31:0]                          snapshot,

  // shadows
  output logic                                       cfg_enable,
  output logic [3:0]                                 cfg_scale,
  output logic [3:0]                                 cfg_antenna,
  output logic [5:0]                                 lead_min,
  output logic [5:0]                                 lead_max,
  output hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  user_cfg,

  // path table master
  output logic                                       pt_wr_req,
  output logic                                       pt_rd_req,
  output logic [7:0]                                 pt_addr,
  output logic [63:0]                                pt_wr_data,
  input  logic                                       pt_ack,
  input  logic                                       pt_err,
  input  logic [63:0]                                pt_rd_data,
  output logic                                       pt_commit_req,
  input  logic                                       pt_commit_ack,
  input  logic                                       pt_commit_err,
  input  logic                                       pt_swap_done,

  // status from the core
  input  logic                                       sts_realign,
  input  logic                                       sts_late_step,
  input  logic                                       sts_late_user,
  input  logic                                       sts_late_word,
  input  logic                                       sts_early_word,
  input  logic [7:0]                                 sts_excluded,
  input  logic [7:0]                                 sts_list,
  input  logic [7:0]                                 sts_lead,
  input  logic                                       sts_lead_valid,
  input  logic [31:0]                                sts_rtt,
  input  logic                                       perf_job,
  input  logic                                       perf_busy,
  input  logic [3:0]                                 sts_sat,
  input  logic [3:0]                                 sts_sync
);

  localparam int PARTS = hpic_pkg::NPART;
  localparam logic signed [7:0] LEAD_NONE = 8'sh7F;

  logic                     table_request;
  logic                     table_answer;
  logic                     access_start;
  logic                     snapshot_take;

  logic [31:0]              count_late_step;
  logic [31:0]              count_late_user;
  logic [31:0]              count_late_word;
  logic [31:0]              count_early_word;
  logic [31:0]              count_realign;
  logic [31:0]              count_jobs;
  logic [31:0]              count_busy;
  logic [PARTS-1:0][7:0]    count_sat;
  logic [PARTS-1:0][7:0]    count_sync;
  logic signed [7:0]        lead;
  logic signed [7:0]        lead_low;
  logic signed [7:0]        lead_low_next;

  logic [31:0]              snap_late_step;
  logic [31:0]              snap_late_user;
  logic [31:0]              snap_late_word;
  logic [31:0]              snap_early_word;
  logic [7:0]               snap_excluded;
  logic [7:0]               snap_list;
  logic [PARTS-1:0][7:0]    snap_sat;
  logic [PARTS-1:0][7:0]    snap_sync;
  logic [31:0]              snap_realign;
  logic [31:0]              snap_rtt;
  logic [7:0]               snap_lead_min;
  logic [31:0]              snap_jobs;
  logic [31:0]              snap_busy;

  logic                     late_step;
  logic                     late_user;
  logic                     late_word;
  logic                     early_word;
  logic                     realign;
  logic                     job;
  logic                     busy;
  logic [PARTS-1:0]         sat;
  logic [PARTS-1:0]         sync_error;

  logic [5:0]               events;
  logic [5:0]               event_pending;

  // start a core access once, finish it on the table's answer
  assign access_start = access_pending & ~table_request;
  assign table_answer = table_request & (op_commit ? pt_commit_ack : pt_ack);
  assign access_ack = (access_start & ~(op_write | op_read | op_commit)) | table_answer;
  assign snapshot_take = access_start & op_snapshot;

  // pulse the table request, then wait for its answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      pt_wr_req <= 1'b0;
      pt_rd_req <= 1'b0;
      pt_commit_req <= 1'b0;
    end else begin
      pt_wr_req <= access_start & op_write;
      pt_rd_req <= access_start & op_read;
      pt_commit_req <= access_start & op_commit;
      if (access_start) begin
        table_request <= op_write | op_read | op_commit;
      end else if (table_answer) begin
        table_request <= 1'b0;
      end
    end
  end

  // Keep the answer out of the core reset, because the register block may be taking it when the reset
  // begins
  always_ff @(posedge clk) begin
    if (access_start) begin
      answer_err <= 1'b0;
    end else if (table_answer) begin
      answer_err <= op_commit ? pt_commit_err : pt_err;
    end
  end

  // Keep the table address and data out of the crossing reset, because the table takes them until its
  // answer and an APB reset in between would otherwise write zeros.
  always_ff @(posedge clk) begin
    if (access_start) begin
      pt_addr <= table_addr;
      pt_wr_data <= table_data;
    end else if (table_answer && op_read) begin
      pt_wr_data <= pt_rd_data;
    end
  end

  // return read data in the write data register
  assign answer_data = pt_wr_data;

  // load all shadows in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_scale <= '0;
      cfg_antenna <= 4'hF;
      lead_min <= 6'(hpic_pkg::LEAD_MIN_DEFAULT);
      lead_max <= 6'(hpic_pkg::LEAD_MAX_DEFAULT);
      user_cfg <= '0;
    end else if (access_start && op_settings) begin
      cfg_enable <= set_enable;
      cfg_scale <= set_scale;
      cfg_antenna <= set_antenna;
      lead_min <= set_lead_min;
      lead_max <= set_lead_max;
      user_cfg <= set_user;
    end
  end

  // track the smallest lead since the last snapshot
  assign lead = sts_lead;
  always_comb begin
    lead_low_next = lead_low;
    if (sts_lead_valid && lead < lead_low) begin
      lead_low_next = lead;
    end
  end

  // register the status pulses, which come from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_step <= 1'b0;
      late_user <= 1'b0;
      late_word <= 1'b0;
      early_word <= 1'b0;
      realign <= 1'b0;
      job <= 1'b0;
      busy <= 1'b0;
      sat <= '0;
      sync_error <= '0;
    end else begin
      late_step <= sts_late_step;
      late_user <= sts_late_user;
      late_word <= sts_late_word;
      early_word <= sts_early_word;
      realign <= sts_realign;
      job <= perf_job;
      busy <= perf_busy;
      sat <= sts_sat;
      sync_error <= sts_sync;
    end
  end

  // count events since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_late_step <= '0;
      count_late_user <= '0;
      count_late_word <= '0;
      count_early_word <= '0;
      count_realign <= '0;
      count_jobs <= '0;
      count_busy <= '0;
      lead_low <= LEAD_NONE;
    end else begin
      if (late_step) begin
        count_late_step <= count_late_step + 32'd1;
      end
      if (late_user) begin
        count_late_user <= count_late_user + 32'd1;
      end
      if (late_word) begin
        count_late_word <= count_late_word + 32'd1;
      end
      if (early_word) begin
        count_early_word <= count_early_word + 32'd1;
      end
      if (realign) begin
        count_realign <= count_realign + 32'd1;
      end
      if (job) begin
        count_jobs <= count_jobs + 32'd1;
      end
      if (busy) begin
        count_busy <= count_busy + 32'd1;
      end
      lead_low <= snapshot_take ? LEAD_NONE : lead_low_next;
    end
  end

  // count partition errors, saturating
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_sat[part] <= '0;
        count_sync[part] <= '0;
      end else begin
        if (sat[part] && count_sat[part] != 8'hFF) begin
          count_sat[part] <= count_sat[part] + 8'd1;
        end
        if (sync_error[part] && count_sync[part] != 8'hFF) begin
          count_sync[part] <= count_sync[part] + 8'd1;
        end
      end
    end
  end

  // Copy the counters on a snapshot request. The copies take no reset, because the register block reads
  // them at any time, and it voids them itself from a core reset until the next snapshot.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snap_late_step <= count_late_step;
      snap_late_user <= count_late_user;
      snap_late_word <= count_late_word;
      snap_early_word <= count_early_word;
      snap_excluded <= sts_excluded;
      snap_list <= sts_list;
      snap_sat <= count_sat;
      snap_sync <= count_sync;
      snap_realign <= count_realign;
      snap_rtt <= sts_rtt;
      snap_lead_min <= lead_low_next;
      snap_jobs <= count_jobs;
      snap_busy <= count_busy;
    end
  end

  assign snapshot[0] = snap_late_step;
  assign snapshot[1] = snap_late_user;
  assign snapshot[2] = snap_late_word;
  assign snapshot[3] = snap_early_word;
  assign snapshot[4] = {24'd0, snap_excluded};
  assign snapshot[5] = {24'd0, snap_list};
  assign snapshot[6] = snap_sat;
  assign snapshot[7] = snap_sync;
  assign snapshot[8] = snap_realign;
  assign snapshot[9] = snap_rtt;
  assign snapshot[10] = {24'd0, snap_lead_min};
  assign snapshot[11] = snap_jobs;
  assign snapshot[12] = snap_busy;

  // gather interrupt events in IRQ_STATUS order
  assign events[0] = pt_swap_done;
  assign events[1] = late_step;
  assign events[2] = late_user;
  assign events[3] = late_word | early_word;
  assign events[4] = |sat;
  assign events[5] = (|sync_error) | realign;

  // send pending events whenever the crossing is free
  assign event_start = (|event_pending) & ~event_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
    end else if (event_start) begin
      event_pending <= events;
    end else begin
      event_pending <= event_pending | events;
    end
  end

  // hold the sent events for the register block, out of the core reset like the answer
  always_ff @(posedge clk) begin
    if (event_start) begin
      event_sent <= event_pending;
    end
  end

endmodule
