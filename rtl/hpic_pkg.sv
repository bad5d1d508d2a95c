// Hyacinth-PIC package

package hpic_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int PATHS_PER_LANE = 12;
  localparam int MAX_PATHS = PATHS_PER_LANE * LANES;
  localparam int NPART = 4;
  localparam int USERS = 8;

  // timing units
  localparam int CYCLES_PER_CHIP = 30;
  localparam int CHIPS_PER_BLOCK = 256;
  localparam int BLOCKS_PER_SLOT = 10;
  localparam int BLOCKS_PER_FRAME = 150;
  localparam int CHIPS_PER_FRAME = CHIPS_PER_BLOCK * BLOCKS_PER_FRAME;
  localparam int SAMPLES_PER_FRAME = 2 * CHIPS_PER_FRAME;

  // sample and buffer formats
  localparam int SAMPLE_W = 24;
  localparam int CHIP_W = 8;
  localparam int WEIGHT_W = 8;
  localparam int UPDATE_W = 16;
  localparam int INDEX_W = 10;
  localparam int BANK_ADDR_W = 8;
  localparam int WINDOW_CHIPS = 8;

  // lead limits in chips
  localparam int LEAD_MIN_LOWEST = 7;
  localparam int LEAD_MIN_DEFAULT = 8;
  localparam int LEAD_MAX_DEFAULT = 48;
  localparam int LEAD_MAX_LIMIT = 56;
  localparam int ALIAS_LIMIT = 508;

  // Leave out every path that could alias at the largest lead, so that a later L_max raise
  // needs no list build
  localparam int DELAY_LIMIT = ALIAS_LIMIT - 4 - LEAD_MAX_LIMIT;

  // scan chains
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = NPART * PART_CHAINS + 2;

  // decided control bits of one user and block
  typedef struct packed {
    logic dpcch_bit;
    logic dpcch_present;
    logic hs_bit;
    logic hs_present;
  } dec_bits_t;

  // committed settings of one user
  typedef struct packed {
    logic [23:0] code;
    logic [7:0] frame_start;
    logic [5:0] beta_c;
    logic [5:0] beta_hs;
    logic [7:0] hs_code;
    logic hs_q;
    logic enable;
  } user_cfg_t;

endpackage
