// Hyacinth-PIC testbench package

`timescale 1ns/1ps

package hpic_tb_pkg;

  // case storage
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_EVENTS = 16384;
  localparam int INFO_WORDS = 3;
  localparam int SAMPLE_BITS = 200;
  localparam int EXPECT_BITS = 196;
  localparam int EVENT_BITS = 144;
  localparam int HELD_BITS = 132;

  // stimulus timing
  localparam int SAMPLE_INTERVAL = 15;
  localparam int SAMPLE_GAP_MIN = 8;
  localparam int GRID_SPREAD_MAX = 60;
  localparam int CORE_RESET_MIN = 16;
  localparam int APB_RESET_MIN = 16;

  // port checks
  localparam int RING = 64;
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_GRACE = 8;
  localparam int APB_TIMEOUT = 4000;

  // event codes
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_DECODER = 8'd3;
  localparam logic [7:0] OP_RANGE = 8'd4;
  localparam logic [7:0] OP_POLL = 8'd5;
  localparam logic [7:0] OP_START = 8'd6;
  localparam logic [7:0] OP_DEADLINE = 8'd7;
  localparam logic [7:0] OP_CORE_RESET = 8'd8;
  localparam logic [7:0] OP_IRQ = 8'd9;

  // expectation of one presented sample
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_MODEL = 2'd1;
  localparam logic [1:0] CHECK_PASS = 2'd2;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LEAD = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_REVISION = 12'h018;
  localparam logic [11:0] REG_CNT_LATE_STEP = 12'h020;
  localparam logic [11:0] REG_CNT_LATE_USER = 12'h024;
  localparam logic [11:0] REG_CNT_LATE_WORD = 12'h028;
  localparam logic [11:0] REG_CNT_EARLY_WORD = 12'h02C;
  localparam logic [11:0] REG_CNT_EXCLUDED = 12'h030;
  localparam logic [11:0] REG_CNT_LIST = 12'h034;
  localparam logic [11:0] REG_CNT_SAT = 12'h038;
  localparam logic [11:0] REG_CNT_SYNC = 12'h03C;
  localparam logic [11:0] REG_CNT_REALIGN = 12'h040;
  localparam logic [11:0] REG_RTT = 12'h044;
  localparam logic [11:0] REG_LEAD_MIN = 12'h048;
  localparam logic [11:0] REG_PERF_JOBS = 12'h04C;
  localparam logic [11:0] REG_PERF_BUSY = 12'h050;
  localparam logic [11:0] REG_USER_CODE = 12'h100;
  localparam logic [11:0] REG_USER_TIMING = 12'h104;
  localparam logic [11:0] REG_USER_GAIN = 12'h108;
  localparam logic [11:0] REG_USER_ENABLE = 12'h10C;
  localparam logic [11:0] REG_PT_ADDR = 12'h200;
  localparam logic [11:0] REG_PT_DATA_LO = 12'h204;
  localparam logic [11:0] REG_PT_DATA_HI = 12'h208;

  // command bits
  localparam logic [31:0] CMD_SETTINGS = 32'h1;
  localparam logic [31:0] CMD_TABLE = 32'h2;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h4;

  // status bits
  localparam int ST_CORE_RESET = 0;
  localparam int ST_COMMIT_PENDING = 1;
  localparam int ST_TABLE_BUSY = 2;
  localparam int ST_SWAP_DONE = 3;
  localparam int ST_ALIGNED = 4;

  // register defaults after an APB reset
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0F00;
  localparam logic [31:0] LEAD_DEFAULT = 32'h0000_3008;

  // release 1.5, metal revision 0
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1500;

  // CTRL bits that read back
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0FF1;

  // settings registers, which a settings commit carries to the core
  function automatic bit is_settings_register(logic [11:0] addr);
    return addr == REG_CTRL || addr == REG_LEAD || (addr >= 12'h100 && addr < 12'h180);
  endfunction

  // antennas that cancel under a committed CTRL value
  function automatic logic [3:0] cancelling(logic [31:0] ctrl);
    return ctrl[0] ? ctrl[11:8] : 4'h0;
  endfunction

  // next random value of a 32-bit xorshift sequence
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
