package vrc_pkg;

  // Tracker entries per bank, shared by the bank and the top's credit counters
  localparam int TRACKER_ENTRIES = 16;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int KEY_BITS = 32;
  localparam int INDEX_BITS = 10;
  localparam int SLOT_BITS = 8;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 24;
  localparam int VERTEX_BITS = 256;
  localparam int REF_BITS = 6;

  // Result kinds on lr_kind
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;

  // Configuration word bits
  localparam int CFG_HASH_SELECT = 0;
  localparam int CFG_FLUSH = 1;
  localparam int CFG_ROUND = 2;

endpackage
