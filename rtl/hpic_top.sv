// Hyacinth-PIC subsystem top

module hpic_top
  import hpic_pkg::*;
(
  input  logic                  clk,
  input  logic                  pclk,
  input  logic                  rst_n,
  input  logic                  presetn,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic                  fe_frame_sync,
  input  logic [SAMPLE_W-1:0]   fe_ant0_i,
  input  logic [SAMPLE_W-1:0]   fe_ant0_q,
  input  logic                  fe_ant0_valid,
  input  logic                  fe_ant0_sync,
  input  logic [SAMPLE_W-1:0]   fe_ant1_i,
  input  logic [SAMPLE_W-1:0]   fe_ant1_q,
  input  logic                  fe_ant1_valid,
  input  logic                  fe_ant1_sync,
  input  logic [SAMPLE_W-1:0]   fe_ant2_i,
  input  logic [SAMPLE_W-1:0]   fe_ant2_q,
  input  logic                  fe_ant2_valid,
  input  logic                  fe_ant2_sync,
  input  logic [SAMPLE_W-1:0]   fe_ant3_i,
  input  logic [SAMPLE_W-1:0]   fe_ant3_q,
  input  logic                  fe_ant3_valid,
  input  logic                  fe_ant3_sync,

  output logic [SAMPLE_W-1:0]   dm_ant0_i,
  output logic [SAMPLE_W-1:0]   dm_ant0_q,
  output logic                  dm_ant0_valid,
  output logic                  dm_ant0_sync,
  output logic [SAMPLE_W-1:0]   dm_ant1_i,
  output logic [SAMPLE_W-1:0]   dm_ant1_q,
  output logic                  dm_ant1_valid,
  output logic                  dm_ant1_sync,
  output logic [SAMPLE_W-1:0]   dm_ant2_i,
  output logic [SAMPLE_W-1:0]   dm_ant2_q,
  output logic                  dm_ant2_valid,
  output logic                  dm_ant2_sync,
  output logic [SAMPLE_W-1:0]   dm_ant3_i,
  output logic [SAMPLE_W-1:0]   dm_ant3_q,
  output logic                  dm_ant3_valid,
  output logic                  dm_ant3_sync,

  input  logic [31:0]           dec_data,
  input  logic                  dec_valid,
  output logic                  dec_ready,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  apb_irq
);

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  hpic_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  hpic_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_rst_n)
  );

  // settings and status
  logic                        cfg_enable;
  logic [3:0]                  cfg_scale;
  logic [NPART-1:0]            cfg_antenna;
  logic [5:0]                  lead_min;
  logic [5:0]                  lead_max;
  user_cfg_t [USERS-1:0]       user_cfg;
  logic [NPART-1:0]            sts_sat;
  logic [NPART-1:0]            sts_sync;

  // timing generator
  logic                        tg_aligned;
  logic                        tg_restart;
  logic                        tg_sample;
  logic [16:0]                 tg_sample_index;
  logic [15:0]                 tg_chip;
  logic [7:0]                  tg_block;
  logic                        sts_realign;

  hpic_timing u_timing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fe_frame_sync   (fe_frame_sync),
    .fe_ant0_valid   (fe_ant0_valid),
    .tg_aligned      (tg_aligned),
    .tg_restart      (tg_restart),
    .tg_sample       (tg_sample),
    .tg_sample_index (tg_sample_index),
    .tg_chip         (tg_chip),
    .tg_block        (tg_block),
    .sts_realign     (sts_realign)
  );

  // chip regenerator
  logic                        regen_go;
  logic                        regen_ready;
  logic                        chip_rd_en;
  logic                        chip_rd_mem;
  logic [8:0]                  chip_rd_addr;
  logic [63:0]                 chip_rd_data;
  logic                        sts_late_user;
  logic                        sts_late_word;
  logic                        sts_early_word;

  hpic_regen u_regen (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tg_restart     (tg_restart),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .user_cfg       (user_cfg),
    .regen_go       (regen_go),
    .regen_ready    (regen_ready),
    .chip_rd_en     (chip_rd_en),
    .chip_rd_mem    (chip_rd_mem),
    .chip_rd_addr   (chip_rd_addr),
    .chip_rd_data   (chip_rd_data),
    .sts_late_user  (sts_late_user),
    .sts_late_word  (sts_late_word),
    .sts_early_word (sts_early_word)
  );

  // path scheduler
  logic                        job_valid;
  logic                        job_probe;
  logic [1:0]                  job_lane;
  logic [INDEX_W-1:0]          job_pos;
  logic [2:0]                  job_phase;
  logic [127:0]                job_chips;
  logic [63:0]                 job_weight;
  logic [NPART*LANES-1:0]      job_credit;
  logic                        pt_wr_req;
  logic                        pt_rd_req;
  logic [7:0]                  pt_addr;
  logic [63:0]                 pt_wr_data;
  logic                        pt_ack;
  logic                        pt_err;
  logic [63:0]                 pt_rd_data;
  logic                        pt_commit_req;
  logic                        pt_commit_ack;
  logic                        pt_commit_err;
  logic                        pt_busy;
  logic                        pt_swap_done;
  logic                        sts_late_step;
  logic [7:0]                  sts_excluded;
  logic [7:0]                  sts_list;
  logic [7:0]                  sts_lead;
  logic                        sts_lead_valid;
  logic [NPART*8-1:0]          sts_rtt;
  logic                        perf_job;
  logic                        perf_busy;

  hpic_sched u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tg_aligned     (tg_aligned),
    .tg_restart     (tg_restart),
    .tg_chip        (tg_chip),
    .lead_min       (lead_min),
    .lead_max       (lead_max),
    .regen_go       (regen_go),
    .regen_ready    (regen_ready),
    .chip_rd_en     (chip_rd_en),
    .chip_rd_mem    (chip_rd_mem),
    .chip_rd_addr   (chip_rd_addr),
    .chip_rd_data   (chip_rd_data),
    .job_valid      (job_valid),
    .job_probe      (job_probe),
    .job_lane       (job_lane),
    .job_pos        (job_pos),
    .job_phase      (job_phase),
    .job_chips      (job_chips),
    .job_weight     (job_weight),
    .job_credit     (job_credit),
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
    .pt_busy        (pt_busy),
    .pt_swap_done   (pt_swap_done),
    .sts_late_step  (sts_late_step),
    .sts_excluded   (sts_excluded),
    .sts_list       (sts_list),
    .sts_lead       (sts_lead),
    .sts_lead_valid (sts_lead_valid),
    .sts_rtt        (sts_rtt),
    .perf_job       (perf_job),
    .perf_busy      (perf_busy)
  );

  // register block
  hpic_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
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
    .pt_busy        (pt_busy),
    .pt_swap_done   (pt_swap_done),
    .tg_aligned     (tg_aligned),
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

  // partitions, one per antenna
  hpic_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .ant_in_i     (fe_ant0_i),
    .ant_in_q     (fe_ant0_q),
    .ant_in_valid (fe_ant0_valid),
    .ant_in_sync  (fe_ant0_sync),
    .ant_out_i    (dm_ant0_i),
    .ant_out_q    (dm_ant0_q),
    .ant_out_valid(dm_ant0_valid),
    .ant_out_sync (dm_ant0_sync),
    .job_valid    (job_valid),
    .job_probe    (job_probe),
    .job_lane     (job_lane),
    .job_pos      (job_pos),
    .job_phase    (job_phase),
    .job_chips    (job_chips),
    .job_weight   (job_weight[15:0]),
    .job_credit   (job_credit[0*LANES +: LANES]),
    .cfg_enable   (cfg_enable & cfg_antenna[0]),
    .cfg_scale    (cfg_scale),
    .sts_sat      (sts_sat[0]),
    .sts_sync     (sts_sync[0])
  );

  hpic_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .ant_in_i     (fe_ant1_i),
    .ant_in_q     (fe_ant1_q),
    .ant_in_valid (fe_ant1_valid),
    .ant_in_sync  (fe_ant1_sync),
    .ant_out_i    (dm_ant1_i),
    .ant_out_q    (dm_ant1_q),
    .ant_out_valid(dm_ant1_valid),
    .ant_out_sync (dm_ant1_sync),
    .job_valid    (job_valid),
    .job_probe    (job_probe),
    .job_lane     (job_lane),
    .job_pos      (job_pos),
    .job_phase    (job_phase),
    .job_chips    (job_chips),
    .job_weight   (job_weight[31:16]),
    .job_credit   (job_credit[1*LANES +: LANES]),
    .cfg_enable   (cfg_enable & cfg_antenna[1]),
    .cfg_scale    (cfg_scale),
    .sts_sat      (sts_sat[1]),
    .sts_sync     (sts_sync[1])
  );

  hpic_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .ant_in_i     (fe_ant2_i),
    .ant_in_q     (fe_ant2_q),
    .ant_in_valid (fe_ant2_valid),
    .ant_in_sync  (fe_ant2_sync),
    .ant_out_i    (dm_ant2_i),
    .ant_out_q    (dm_ant2_q),
    .ant_out_valid(dm_ant2_valid),
    .ant_out_sync (dm_ant2_sync),
    .job_valid    (job_valid),
    .job_probe    (job_probe),
    .job_lane     (job_lane),
    .job_pos      (job_pos),
    .job_phase    (job_phase),
    .job_chips    (job_chips),
    .job_weight   (job_weight[47:32]),
    .job_credit   (job_credit[2*LANES +: LANES]),
    .cfg_enable   (cfg_enable & cfg_antenna[2]),
    .cfg_scale    (cfg_scale),
    .sts_sat      (sts_sat[2]),
    .sts_sync     (sts_sync[2])
  );

  hpic_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .ant_in_i     (fe_ant3_i),
    .ant_in_q     (fe_ant3_q),
    .ant_in_valid (fe_ant3_valid),
    .ant_in_sync  (fe_ant3_sync),
    .ant_out_i    (dm_ant3_i),
    .ant_out_q    (dm_ant3_q),
    .ant_out_valid(dm_ant3_valid),
    .ant_out_sync (dm_ant3_sync),
    .job_valid    (job_valid),
    .job_probe    (job_probe),
    .job_lane     (job_lane),
    .job_pos      (job_pos),
    .job_phase    (job_phase),
    .job_chips    (job_chips),
    .job_weight   (job_weight[63:48]),
    .job_credit   (job_credit[3*LANES +: LANES]),
    .cfg_enable   (cfg_enable & cfg_antenna[3]),
    .cfg_scale    (cfg_scale),
    .sts_sat      (sts_sat[3]),
    .sts_sync     (sts_sync[3])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:NPART*PART_CHAINS] = '0;

endmodule
