package mfs_pkg;

  localparam int CORES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int COLUMNS = 8;

  // per-core queue in each bank, and spine return entries per bank and core
  localparam int QUEUE_DEPTH = 6;
  localparam int RETURN_CREDITS = 2;

  // a write is checked in the cycle after its transfer and sent at the
  // earliest in the one after that, so a third entry keeps one write a cycle
  localparam int WRITE_ENTRIES = 3;

  localparam int ADDR_BITS = 13;
  localparam int BANK_ADDR_BITS = 11;
  localparam int DATA_BITS = 128;
  localparam int TAG_BITS = 4;
  localparam int ROW_BITS = 8;
  localparam int COUNT_BITS = 9;

  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 24;

  localparam logic [1:0] MSG_COMMIT = 2'd0;
  localparam logic [1:0] MSG_RELEASE = 2'd1;
  localparam logic [1:0] MSG_CONFIG = 2'd2;
  localparam logic [1:0] MSG_NONE = 2'd3;

  localparam logic [2:0] REG_DEPTH = 3'd0;
  localparam logic [2:0] REG_READERS = 3'd1;
  localparam logic [2:0] REG_CLEAR = 3'd2;

endpackage
