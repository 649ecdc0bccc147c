package ord_pkg;

  // Sizing
  localparam int TRACKED_OPS = 24;
  localparam int ENTRY_W = $clog2(TRACKED_OPS);
  localparam int CHANNELS = 4;
  localparam int PSEUDO_CHANNELS = 2 * CHANNELS;

  // Queue depths
  localparam int INTAKE_DEPTH = 8;
  localparam int OP_QUEUE_DEPTH = 8;
  localparam int FORWARD_QUEUE_DEPTH = 8;
  localparam int DRAM_CREDITS = 8;
  localparam int READ_TAG_DEPTH = 32;

  // Scan chains
  localparam int CHANNEL_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = CHANNELS * CHANNEL_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Widths
  localparam int CMD_W = 48;
  localparam int DATA_W = 256;
  localparam int SPARE_W = 4;
  localparam int TAG_W = 8;
  localparam int BANK_W = 6;
  localparam int ROW_W = 16;
  localparam int COL_W = 6;
  localparam int DESC_W = 64;
  localparam int BANKS = 64;

  // Command fields
  localparam int CMD_OPCODE_LSB = 44;
  localparam int CMD_BANK_LSB = 38;
  localparam int CMD_ROW_LSB = 22;
  localparam int CMD_COL_LSB = 16;
  localparam int CMD_TAG_LSB = 8;
  localparam int CMD_USER_LSB = 0;

  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_LAUNCH = 4'h8;

  // LAUNCH write-data lanes
  localparam int LAUNCH_DESC_LSB = 0;
  localparam int LAUNCH_ROW_LAST_LSB = 64;
  localparam int LAUNCH_COL_LAST_LSB = 80;
  localparam int LAUNCH_ENTRY_LSB = 96;

  // Retire status
  localparam logic [1:0] RETIRE_OK = 2'd0;

endpackage
