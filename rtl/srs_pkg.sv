// ============================================================================
// srs_pkg.sv    shared sizes and codes of Edinal-SRS
// ============================================================================

package srs_pkg;

  // sizes
  localparam int NUM_USERS   = 64;
  localparam int USER_W      = 6;
  localparam int NUM_BINS    = 128;
  localparam int BIN_W       = 7;
  localparam int NUM_TAPS    = 8;
  localparam int SLOT_W      = 3;
  localparam int NUM_SLICES  = 4;
  localparam int SLICE_PORTS = 8;
  localparam int NUM_MACS    = 4;
  localparam int PERIOD      = 16;
  localparam int PHASE_W     = 4;
  localparam int SAMPLE_W    = 8;
  localparam int PP_W        = 19;
  localparam int BP_W        = 21;
  localparam int ACC_W       = 22;
  localparam int TW_W        = 10;
  localparam int OUT_W       = 12;
  localparam int EXP_W       = 4;
  localparam int SCAN_CHAINS = 2;
  localparam int TOP_CHAINS  = 12;

  // tracked tap word
  localparam int TAP_BITS    = 32;
  localparam int AGE_W       = 3;

  // merge operations
  localparam logic [1:0] OP_KEEP   = 2'd0;
  localparam logic [1:0] OP_SMOOTH = 2'd1;
  localparam logic [1:0] OP_LOAD   = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

endpackage
