// =============================================================================
// tse_pkg.sv : Barreleye-TSE shared sizes and constants
// =============================================================================

package tse_pkg;

  // ---------------------------------------------------------------------------
  // Datapath and frame geometry
  // ---------------------------------------------------------------------------
  localparam int WORD_BITS          = 128;
  localparam int NUM_INSTANCES      = 8;
  localparam int NUM_LANES          = 8;
  localparam int NUM_SLOTS          = 20;
  localparam int ROW_WORDS          = 239;
  localparam int FRAME_ROWS         = 4;
  localparam int FRAME_WORDS        = 956;
  localparam int FRAME_PAYLOAD      = 952;
  localparam int MF_FRAMES          = 20;
  localparam int MF_ROUNDS          = 952;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  localparam int DSK_DEPTH          = 256;
  localparam int DSK_MAX_FILL       = 255;
  localparam int DSK_AVAIL_MIN      = 4;
  localparam int RING_DEPTH         = 12;
  localparam int ROB_ADDR_BITS      = 8;

  // ---------------------------------------------------------------------------
  // Fixed pipeline distances, in clk_core cycles
  // ---------------------------------------------------------------------------
  // A word brought by dsk_read in cycle d may be requested from cycle d + 4.
  localparam int DSK_TO_REQUEST     = 4;
  localparam int READ_LATENCY       = 5;
  localparam int CFG_READ_LATENCY   = 2;

  // ---------------------------------------------------------------------------
  // Owner map entry: {valid, lane, channel}
  // ---------------------------------------------------------------------------
  localparam int MAP_CHANNEL_BITS   = 5;
  localparam int MAP_LANE_BITS      = 3;
  localparam int MAP_ENTRY_BITS     = 1 + MAP_LANE_BITS + MAP_CHANNEL_BITS;
  localparam int MAP_MASK_BITS      = 1 << MAP_CHANNEL_BITS;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int SLICE_SCAN_CHAINS  = 4;
  localparam int TOP_SCAN_CHAINS    = 8;

endpackage
