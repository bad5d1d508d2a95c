--- a/rtl/hpic_apb.sv
+++ b/rtl/hpic_apb.sv
@@ -21,6 +21,7 @@
   // settings
   output logic                                       cfg_enable,
   output logic [3:0]                                 cfg_scale,
+  output logic [3:0]                                 cfg_antenna,
   output logic [5:0]                                 lead_min,
   output logic [5:0]                                 lead_max,
   output hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  user_cfg,
@@ -74,6 +75,7 @@
   logic                                       op_read;
   logic                                       set_enable;
   logic [3:0]                                 set_scale;
+  logic [3:0]                                 set_antenna;
   logic [5:0]                                 set_lead_min;
   logic [5:0]                                 set_lead_max;
   hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user;
@@ -135,6 +137,7 @@
     .op_read       (op_read),
     .set_enable    (set_enable),
     .set_scale     (set_scale),
+    .set_antenna   (set_antenna),
     .set_lead_min  (set_lead_min),
     .set_lead_max  (set_lead_max),
     .set_user      (set_user),
@@ -206,6 +209,7 @@
     .op_read        (op_read),
     .set_enable     (set_enable),
     .set_scale      (set_scale),
+    .set_antenna    (set_antenna),
     .set_lead_min   (set_lead_min),
     .set_lead_max   (set_lead_max),
     .set_user       (set_user),
@@ -219,6 +223,7 @@
     .snapshot       (snapshot),
     .cfg_enable     (cfg_enable),
     .cfg_scale      (cfg_scale),
+    .cfg_antenna    (cfg_antenna),
     .lead_min       (lead_min),
     .lead_max       (lead_max),
     .user_cfg       (user_cfg),
--- a/rtl/hpic_apb_regs.sv
+++ b/rtl/hpic_apb_regs.sv
@@ -26,6 +26,7 @@
   output logic                                       op_read,
   output logic                                       set_enable,
   output logic [3:0]                                 set_scale,
+  output logic [3:0]                                 set_antenna,
   output logic [5:0]                                 set_lead_min,
   output logic [5:0]                                 set_lead_max,
   output hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user,
@@ -148,12 +149,14 @@
     if (!rst_n) begin
       set_enable <= 1'b0;
       set_scale <= '0;
+      set_antenna <= 4'hF;
       set_lead_min <= 6'(hpic_pkg::LEAD_MIN_DEFAULT);
       set_lead_max <= 6'(hpic_pkg::LEAD_MAX_DEFAULT);
     end else if (settings_write && !settings_refused) begin
       if (hit_ctrl) begin
         set_enable <= apb_pwdata[0];
         set_scale <= apb_pwdata[7:4];
+        set_antenna <= apb_pwdata[11:8];
       end
       if (hit_lead) begin
         set_lead_min <= apb_pwdata[5:0];
@@ -242,6 +245,7 @@
     if (hit_ctrl) begin
       read_value[0] = set_enable;
       read_value[7:4] = set_scale;
+      read_value[11:8] = set_antenna;
     end
     if (hit_lead) begin
       read_value[5:0] = set_lead_min;
--- a/rtl/hpic_core_regs.sv
+++ b/rtl/hpic_core_regs.sv
@@ -15,6 +15,7 @@
   input  logic                                       op_read,
   input  logic                                       set_enable,
   input  logic [3:0]                                 set_scale,
+  input  logic [3:0]                                 set_antenna,
   input  logic [5:0]                                 set_lead_min,
   input  logic [5:0]                                 set_lead_max,
   input  hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user,
@@ -34,6 +35,7 @@
   // shadows
   output logic                                       cfg_enable,
   output logic [3:0]                                 cfg_scale,
+  output logic [3:0]                                 cfg_antenna,
   output logic [5:0]                                 lead_min,
   output logic [5:0]                                 lead_max,
   output hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  user_cfg,
@@ -163,12 +165,14 @@
     if (!rst_n) begin
       cfg_enable <= 1'b0;
       cfg_scale <= '0;
+      cfg_antenna <= 4'hF;
       lead_min <= 6'(hpic_pkg::LEAD_MIN_DEFAULT);
       lead_max <= 6'(hpic_pkg::LEAD_MAX_DEFAULT);
       user_cfg <= '0;
     end else if (access_start && op_settings) begin
       cfg_enable <= set_enable;
       cfg_scale <= set_scale;
+      cfg_antenna <= set_antenna;
       lead_min <= set_lead_min;
       lead_max <= set_lead_max;
       user_cfg <= set_user;
--- a/rtl/hpic_top.sv
+++ b/rtl/hpic_top.sv
@@ -83,6 +83,7 @@
   // settings and status
   logic                        cfg_enable;
   logic [3:0]                  cfg_scale;
+  logic [NPART-1:0]            cfg_antenna;
   logic [5:0]                  lead_min;
   logic [5:0]                  lead_max;
   user_cfg_t [USERS-1:0]       user_cfg;
@@ -234,6 +235,7 @@
     .apb_irq        (apb_irq),
     .cfg_enable     (cfg_enable),
     .cfg_scale      (cfg_scale),
+    .cfg_antenna    (cfg_antenna),
     .lead_min       (lead_min),
     .lead_max       (lead_max),
     .user_cfg       (user_cfg),
@@ -290,7 +292,7 @@
     .job_chips    (job_chips),
     .job_weight   (job_weight[15:0]),
     .job_credit   (job_credit[0*LANES +: LANES]),
-    .cfg_enable   (cfg_enable),
+    .cfg_enable   (cfg_enable & cfg_antenna[0]),
     .cfg_scale    (cfg_scale),
     .sts_sat      (sts_sat[0]),
     .sts_sync     (sts_sync[0])
@@ -319,7 +321,7 @@
     .job_chips    (job_chips),
     .job_weight   (job_weight[31:16]),
     .job_credit   (job_credit[1*LANES +: LANES]),
-    .cfg_enable   (cfg_enable),
+    .cfg_enable   (cfg_enable & cfg_antenna[1]),
     .cfg_scale    (cfg_scale),
     .sts_sat      (sts_sat[1]),
     .sts_sync     (sts_sync[1])
@@ -348,7 +350,7 @@
     .job_chips    (job_chips),
     .job_weight   (job_weight[47:32]),
     .job_credit   (job_credit[2*LANES +: LANES]),
-    .cfg_enable   (cfg_enable),
+    .cfg_enable   (cfg_enable & cfg_antenna[2]),
     .cfg_scale    (cfg_scale),
     .sts_sat      (sts_sat[2]),
     .sts_sync     (sts_sync[2])
@@ -377,7 +379,7 @@
     .job_chips    (job_chips),
     .job_weight   (job_weight[63:48]),
     .job_credit   (job_credit[3*LANES +: LANES]),
-    .cfg_enable   (cfg_enable),
+    .cfg_enable   (cfg_enable & cfg_antenna[3]),
     .cfg_scale    (cfg_scale),
     .sts_sat      (sts_sat[3]),
     .sts_sync     (sts_sync[3])
