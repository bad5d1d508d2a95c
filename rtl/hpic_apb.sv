// APB register block

module hpic_apb (
  input  logic                                       pclk,
  input  logic                                       apb_rst_n,
  input  logic                                       clk,
  input  logic                                       core_rst_n,

  // APB slave
  input  logic                                       apb_psel,
  input  logic                                       apb_penable,
  input  logic                                       apb_pwrite,
  input  logic [11:0]                                apb_paddr,
  input  logic [31:0]                                apb_pwdata,
  output logic [31:0]                                apb_prdata,
  output logic                                       apb_pready,
  output logic                                       apb_pslverr,
  output logic                                       apb_irq,

  // settings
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
  input  logic                                       pt_busy,
  input  logic                                       pt_swap_done,

  // status
  input  logic                                       tg_aligned,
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

  logic                                       core_running;
  logic                                       core_in_reset;

  logic                                       access_start;
  logic                                       access_busy;
  logic                                       access_pending;
  logic                                       access_ack;
  logic                                       op_settings;
  logic                                       op_commit;
  logic                                       op_snapshot;
  logic                                       op_write;
  logic                                       op_read;
  logic                                       set_enable;
  logic [3:0]                                 set_scale;
  logic [3:0]                                 set_antenna;
  logic [5:0]                                 set_lead_min;
  logic [5:0]                                 set_lead_max;
  hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user;
  logic [7:0]                                 table_addr;
  logic [63:0]                                table_data;
  logic                                       answer_err;
  logic [63:0]                                answer_data;

  logic                                       event_start;
  logic                                       event_busy;
  logic                                       event_pending;
  logic                                       event_ack;
  logic [5:0]                                 event_sent;

  logic [12:0][31:0]                          snapshot;
  logic                                       table_busy;
  logic                                       table_idle;
  logic                                       aligned;

  // Carry the core reset into pclk as a level. Neither reset clears this synchronizer, because an APB
  // reset must not make the register block drop its half of a handshake that the core may still answer.
  hpic_sync u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  hpic_apb_regs u_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .core_in_reset (core_in_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .access_start  (access_start),
    .access_busy   (access_busy),
    .op_settings   (op_settings),
    .op_commit     (op_commit),
    .op_snapshot   (op_snapshot),
    .op_write      (op_write),
    .op_read       (op_read),
    .set_enable    (set_enable),
    .set_scale     (set_scale),
    .set_antenna   (set_antenna),
    .set_lead_min  (set_lead_min),
    .set_lead_max  (set_lead_max),
    .set_user      (set_user),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .answer_err    (answer_err),
    .answer_data   (answer_data),
    .event_pending (event_pending),
    .event_sent    (event_sent),
    .event_ack     (event_ack),
    .snapshot      (snapshot),
    .table_busy    (table_busy),
    .aligned       (aligned)
  );

  // Cross core accesses from pclk to clk. The pclk half is cleared while the core is in reset, and its
  // acknowledge synchronizer is one stage longer than the core state's, so that an acknowledge undone by a
  // core reset is never seen before the reset itself.
  hpic_cdc_handshake #(
    .SRC_STAGES(3),
    .DST_STAGES(2)
  ) u_access_crossing (
    .src_clk     (pclk),
    .src_rst_n   (1'b1),
    .src_clear   (core_in_reset),
    .src_start   (access_start),
    .src_busy    (access_busy),
    .dst_clk     (clk),
    .dst_rst_n   (core_rst_n),
    .dst_clear   (1'b0),
    .dst_pending (access_pending),
    .dst_ack     (access_ack)
  );

  // Cross interrupt events from clk to pclk, with the pclk half cleared as above
  hpic_cdc_handshake #(
    .SRC_STAGES(2),
    .DST_STAGES(3)
  ) u_event_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_rst_n),
    .src_clear   (1'b0),
    .src_start   (event_start),
    .src_busy    (event_busy),
    .dst_clk     (pclk),
    .dst_rst_n   (1'b1),
    .dst_clear   (core_in_reset),
    .dst_pending (event_pending),
    .dst_ack     (event_ack)
  );

  // status levels into pclk
  // Carry the table state as idle, so that the reset value of the synchronizer reads as busy and a
  // host never sees an idle table between a core reset and the start of the table clear.
  hpic_sync u_table_idle_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (~pt_busy),
    .q     (table_idle)
  );

  assign table_busy = ~table_idle;

  hpic_sync u_aligned_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (tg_aligned),
    .q     (aligned)
  );

  hpic_core_regs u_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_pending (access_pending),
    .access_ack     (access_ack),
    .op_settings    (op_settings),
    .op_commit      (op_commit),
    .op_snapshot    (op_snapshot),
    .op_write       (op_write),
    .op_read        (op_read),
    .set_enable     (set_enable),
    .set_scale      (set_scale),
    .set_antenna    (set_antenna),
    .set_lead_min   (set_lead_min),
    .set_lead_max   (set_lead_max),
    .set_user       (set_user),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .answer_err     (answer_err),
    .answer_data    (answer_data),
    .event_start    (event_start),
    .event_busy     (event_busy),
    .event_sent     (event_sent),
    .snapshot       (snapshot),
    .cfg_enable     (cfg_enable),
    .cfg_scale      (cfg_scale),
    .cfg_antenna    (cfg_antenna),
    .lead_min       (lead_min),
    .lead_max       (lead_max),
    .user_cfg       (user_cfg),
    .pt_wr_req      (pt_wr_req),
    .pt_rd_req      (pt_rd_req),
    .pt_addr        (pt_addr),
    .pt_wr_data     (pt_wr_data),
    .pt_ack         (pt_ack),
    .pt_err         (pt_err),
    .pt_rd_data     (pt_rd_data),
    .pt_commit_req  (pt_commit_req),
    .pt_commit_ack  (pt_commit_ack),
    .pt_commit_err  (pt_commit_err),
    .pt_swap_done   (pt_swap_done),
    .sts_realign    (sts_realign),
    .sts_late_step  (sts_late_step),
    .sts_late_user  (sts_late_user),
    .sts_late_word  (sts_late_word),
    .sts_early_word (sts_early_word),
    .sts_excluded   (sts_excluded),
    .sts_list       (sts_list),
    .sts_lead       (sts_lead),
    .sts_lead_valid (sts_lead_valid),
    .sts_rtt        (sts_rtt),
    .perf_job       (perf_job),
    .perf_busy      (perf_busy),
    .sts_sat        (sts_sat),
    .sts_sync       (sts_sync)
  );

endmodule
