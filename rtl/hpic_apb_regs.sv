// APB register file

module hpic_apb_regs (
  input  logic                                       pclk,
  input  logic                                       rst_n,
  input  logic                                       core_in_reset,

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

  // core access crossing, source side
  output logic                                       access_start,
  input  logic                                       access_busy,
  output logic                                       op_settings,
  output logic                                       op_commit,
  output logic                                       op_snapshot,
  output logic                                       op_write,
  output logic                                       op_read,
  output logic                                       set_enable,
  output logic [3:0]                                 set_scale,
  output logic [3:0]                                 set_antenna,
  output logic [5:0]                                 set_lead_min,
  output logic [5:0]                                 set_lead_max,
  output hpic_pkg::user_cfg_t [hpic_pkg::USERS-1:0]  set_user,
  output logic [7:0]                                 table_addr,
  output logic [63:0]                                table_data,
  input  logic                                       answer_err,
  input  logic [63:0]                                answer_data,

  // event crossing, destination side
  input  logic                                       event_pending,
  input  logic [5:0]                                 event_sent,
  output logic                                       event_ack,

  // synchronized status
  input  logic [12:0][31:0]                          snapshot,
  input  logic                                       table_busy,
  input  logic                                       aligned
);

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_LEAD = 10'h001;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_REVISION = 10'h006;
  localparam logic [9:0] ADDR_COUNT_FIRST = 10'h008;
  localparam logic [9:0] ADDR_COUNT_LAST = 10'h014;
  localparam logic [9:0] ADDR_PT_ADDR = 10'h080;
  localparam logic [9:0] ADDR_PT_DATA_LO = 10'h081;
  localparam logic [9:0] ADDR_PT_DATA_HI = 10'h082;
  localparam logic [4:0] ADDR_USER_BLOCK = 5'h02;

  // release of the base layers, major and minor number
  localparam logic [7:0] BASE_RELEASE = 8'h15;

  localparam logic [1:0] FIELD_CODE = 2'd0;
  localparam logic [1:0] FIELD_TIMING = 2'd1;
  localparam logic [1:0] FIELD_GAIN = 2'd2;
  localparam logic [1:0] FIELD_ENABLE = 2'd3;

  logic [9:0]   word;
  logic [2:0]   user;
  logic [1:0]   field;
  logic         accept;
  logic         write;
  logic         read;
  logic         hit_ctrl;
  logic         hit_lead;
  logic         hit_cmd;
  logic         hit_status;
  logic         hit_irq_en;
  logic         hit_irq_status;
  logic         hit_revision;
  logic         hit_count;
  logic         hit_user;
  logic         hit_pt_addr;
  logic         hit_pt_data_lo;
  logic         hit_pt_data_hi;
  logic [3:0]   count_index;
  logic [15:0][31:0] count_view;

  logic         ready;
  logic         slverr;
  logic [31:0]  rdata;
  logic         waiting;
  logic         settings_pending;
  logic         lead_invalid;
  logic         settings_write;
  logic         settings_refused;
  logic         core_access;
  logic         access_done;
  logic         settings_free;
  logic         snapshot_void;
  logic         running;
  logic [31:0]  read_value;
  logic [3:0]   metal_revision;
  logic [31:0]  user_value;
  logic [31:0]  table_high;
  logic [31:0]  table_low;

  logic [5:0]   irq_enable;
  logic [5:0]   irq_status;
  logic [5:0]   irq_clear;
  logic [5:0]   irq_set;
  logic         swap_done;
  logic         swap_wait;

  // decode the address
  assign word = apb_paddr[11:2];
  assign user = apb_paddr[6:4];
  assign field = apb_paddr[3:2];
  assign count_index = 4'(word - ADDR_COUNT_FIRST);

  assign hit_ctrl = word == ADDR_CTRL;
  assign hit_lead = word == ADDR_LEAD;
  assign hit_cmd = word == ADDR_CMD;
  assign hit_status = word == ADDR_STATUS;
  assign hit_irq_en = word == ADDR_IRQ_EN;
  assign hit_irq_status = word == ADDR_IRQ_STATUS;
  assign hit_revision = word == ADDR_REVISION;
  assign hit_count = word >= ADDR_COUNT_FIRST && word <= ADDR_COUNT_LAST;
  assign hit_user = apb_paddr[11:7] == ADDR_USER_BLOCK;
  assign hit_pt_addr = word == ADDR_PT_ADDR;
  assign hit_pt_data_lo = word == ADDR_PT_DATA_LO;
  assign hit_pt_data_hi = word == ADDR_PT_DATA_HI;

  // Follow the APB reset through a synchronizer for the flops that take no reset, so that its assertion
  // never catches an access half started or a setting half written
  hpic_sync u_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (running)
  );

  // Take a transfer in its setup phase, or in its access phase when the setup fell into reset or met an
  // access that an APB reset left in flight. Such an access still holds the settings that the core reads.
  assign accept = running & apb_psel & ~ready & ~waiting & (~access_busy | core_in_reset);
  assign write = accept & apb_pwrite;
  assign read = accept & ~apb_pwrite;

  assign settings_pending = waiting & op_settings;
  assign lead_invalid = apb_pwdata[13:8] > 6'(hpic_pkg::LEAD_MAX_LIMIT)
                      || apb_pwdata[5:0] < 6'(hpic_pkg::LEAD_MIN_LOWEST)
                      || apb_pwdata[5:0] >= apb_pwdata[13:8];
  assign settings_write = write & (hit_ctrl | hit_lead | hit_user);
  assign settings_refused = settings_write & hit_lead & lead_invalid;

  assign core_access = (write & hit_cmd & (|apb_pwdata[2:0])) | (write & hit_pt_data_hi) | (read & hit_pt_data_lo);
  assign access_start = core_access & ~core_in_reset;
  assign access_done = waiting & (core_in_reset | ~access_busy);

  // Return the settings and the table word to their defaults only once no access holds them, because the
  // core may be loading them when the APB reset begins
  assign settings_free = ~access_busy | core_in_reset;

  // write settings, which the stalled bus holds during a commit
  always_ff @(posedge pclk) begin
    if (!running) begin
      if (settings_free) begin
        set_enable <= 1'b0;
        set_scale <= '0;
        set_antenna <= 4'hF;
        set_lead_min <= 6'(hpic_pkg::LEAD_MIN_DEFAULT);
        set_lead_max <= 6'(hpic_pkg::LEAD_MAX_DEFAULT);
      end
    end else if (settings_write && !settings_refused) begin
      if (hit_ctrl) begin
        set_enable <= apb_pwdata[0];
        set_scale <= apb_pwdata[7:4];
        set_antenna <= apb_pwdata[11:8];
      end
      if (hit_lead) begin
        set_lead_min <= apb_pwdata[5:0];
        set_lead_max <= apb_pwdata[13:8];
      end
    end
  end

  for (genvar index = 0; index < hpic_pkg::USERS; index++) begin : g_user
    always_ff @(posedge pclk) begin
      if (!running) begin
        if (settings_free) begin
          set_user[index] <= '0;
        end
      end else if (settings_write && !settings_refused && hit_user && user == index) begin
        case (field)
          FIELD_CODE: begin
            set_user[index].code <= apb_pwdata[23:0];
          end
          FIELD_TIMING: begin
            set_user[index].frame_start <= apb_pwdata[7:0];
          end
          FIELD_GAIN: begin
            set_user[index].beta_c <= apb_pwdata[5:0];
            set_user[index].beta_hs <= apb_pwdata[13:8];
            set_user[index].hs_code <= apb_pwdata[23:16];
            set_user[index].hs_q <= apb_pwdata[24];
          end
          default: begin
            set_user[index].enable <= apb_pwdata[0];
          end
        endcase
      end
    end
  end

  // latch the table word, high half also from a table read
  always_ff @(posedge pclk) begin
    if (!running) begin
      if (settings_free) begin
        table_addr <= '0;
        table_low <= '0;
        table_high <= '0;
      end
    end else begin
      if (write && hit_pt_addr) begin
        table_addr <= apb_pwdata[7:0];
      end
      if (write && hit_pt_data_lo) begin
        table_low <= apb_pwdata;
      end
      if (write && hit_pt_data_hi) begin
        table_high <= apb_pwdata;
      end else if (access_done && op_read && !core_in_reset && !answer_err) begin
        table_high <= answer_data[63:32];
      end
    end
  end

  assign table_data = {table_high, table_low};

  // metal revision from tie pairs
  hpic_metal_revision #(
    .WIDTH(4),
    .VALUE(4'h0)
  ) u_revision (
    .revision(metal_revision)
  );

  // Void the snapshots from a core reset until the next snapshot, because the core's copies keep their
  // values through the reset
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      snapshot_void <= 1'b1;
    end else if (access_done && op_snapshot) begin
      snapshot_void <= 1'b0;
    end
  end

  // pad the snapshot view to a power of two
  always_comb begin
    count_view = {96'd0, snapshot};
    if (snapshot_void) begin
      count_view = '0;
      count_view[10] = 32'h0000007F;
    end
  end

  // select the user field
  always_comb begin
    user_value = '0;
    case (field)
      FIELD_CODE: begin
        user_value[23:0] = set_user[user].code;
      end
      FIELD_TIMING: begin
        user_value[7:0] = set_user[user].frame_start;
      end
      FIELD_GAIN: begin
        user_value[5:0] = set_user[user].beta_c;
        user_value[13:8] = set_user[user].beta_hs;
        user_value[23:16] = set_user[user].hs_code;
        user_value[24] = set_user[user].hs_q;
      end
      default: begin
        user_value[0] = set_user[user].enable;
      end
    endcase
  end

  // select the read value
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = set_enable;
      read_value[7:4] = set_scale;
      read_value[11:8] = set_antenna;
    end
    if (hit_lead) begin
      read_value[5:0] = set_lead_min;
      read_value[13:8] = set_lead_max;
    end
    if (hit_status) begin
      read_value[0] = core_in_reset;
      read_value[1] = settings_pending;
      read_value[2] = table_busy | swap_wait;
      read_value[3] = swap_done;
      read_value[4] = aligned;
    end
    if (hit_irq_en) begin
      read_value[5:0] = irq_enable;
    end
    if (hit_irq_status) begin
      read_value[5:0] = irq_status;
    end
    if (hit_revision) begin
      read_value[15:8] = BASE_RELEASE;
      read_value[3:0] = metal_revision;
    end
    if (hit_count) begin
      read_value = count_view[count_index];
    end
    if (hit_user) begin
      read_value = user_value;
    end
    if (hit_pt_addr) begin
      read_value[7:0] = table_addr;
    end
    if (hit_pt_data_hi) begin
      read_value = table_high;
    end
  end

  // answer in the access phase, or when the core side has answered
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      slverr <= 1'b0;
      rdata <= '0;
      waiting <= 1'b0;
    end else if (accept) begin
      ready <= ~access_start;
      slverr <= settings_refused | (core_access & core_in_reset);
      rdata <= apb_pwrite ? 32'd0 : read_value;
      waiting <= access_start;
    end else if (access_done) begin
      ready <= 1'b1;
      slverr <= core_in_reset | answer_err;
      rdata <= (op_read && !core_in_reset && !answer_err) ? answer_data[31:0] : 32'd0;
      waiting <= 1'b0;
    end else if (apb_psel && apb_penable && ready) begin
      ready <= 1'b0;
      slverr <= 1'b0;
    end
  end

  assign apb_pready = ready;
  assign apb_pslverr = slverr;
  assign apb_prdata = rdata;

  // hold the operation for the core side
  always_ff @(posedge pclk) begin
    if (access_start) begin
      op_settings <= hit_cmd & apb_pwdata[0];
      op_commit <= hit_cmd & apb_pwdata[1];
      op_snapshot <= hit_cmd & apb_pwdata[2];
      op_write <= hit_pt_data_hi;
      op_read <= hit_pt_data_lo;
    end
  end

  // take events, clear on write of one
  assign event_ack = event_pending & ~core_in_reset;
  assign irq_set = event_ack ? event_sent : 6'd0;
  assign irq_clear = (write && hit_irq_status) ? apb_pwdata[5:0] : 6'd0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      swap_done <= 1'b0;
    end else begin
      if (write && hit_irq_en) begin
        irq_enable <= apb_pwdata[5:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (irq_set[0]) begin
        swap_done <= 1'b1;
      end else if (write && hit_status && apb_pwdata[3]) begin
        swap_done <= 1'b0;
      end
    end
  end

  // hold busy from an accepted commit until its swap event has arrived
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait <= 1'b0;
    end else if (core_in_reset || irq_set[0]) begin
      swap_wait <= 1'b0;
    end else if (access_done && op_commit && !answer_err) begin
      swap_wait <= 1'b1;
    end
  end

  assign apb_irq = |(irq_status & irq_enable);

endmodule
