// ============================================================================
// tm_pkg.sv : Lairg-TM shared parameters and types
// ============================================================================

package tm_pkg;

  // Sizing
  parameter int NUM_RULES     = 6;
  parameter int NUM_HISTS     = 8;
  parameter int SCAN_CHAINS   = 8;

  // Lane and stream widths
  parameter int LANE_BYTES    = 8;
  parameter int LANE_BITS     = 64;
  parameter int BEAT_BYTES    = 16;
  parameter int BEAT_BITS     = 128;
  parameter int TIME_BITS     = 48;

  // Latency
  parameter int LANE_STAGES   = 13;

  // Register interface
  parameter int CFG_ADDR_BITS = 8;
  parameter int RDO_INDEX_BITS = 8;

  // Injector codes
  parameter logic [2:0] ACT_FLIP    = 3'd1;
  parameter logic [2:0] ACT_HEC     = 3'd2;
  parameter logic [2:0] ACT_DROP    = 3'd3;
  parameter logic [2:0] ACT_RECDROP = 3'd4;
  parameter logic [2:0] ACT_REWRITE = 3'd5;

  parameter logic [1:0] FIRE_COUNT  = 2'd1;
  parameter logic [1:0] FIRE_LFSR   = 2'd2;

  parameter logic [15:0] LFSR_TAPS  = 16'hB400;
  parameter logic [7:0]  HEC_COSET  = 8'h55;

endpackage
