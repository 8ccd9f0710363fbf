// Shared sizes of the tilt equalizer.
package teq_pkg;

  // FILTER SIZE
  localparam int TAPS_PER_TILE = 5;                          // T, 3 to 5
  localparam int TILES = 16;
  localparam int TAPS = TILES * TAPS_PER_TILE;               // 16T
  localparam int PRODUCT_GROUPS = (TAPS_PER_TILE + 1) / 2;   // taps 2g and 2g+1 share a product register
  localparam int UNIQUE_TAPS = TAPS / 2;                     // 8T, symmetric taps
  localparam int LANES = 4;

  // WORD WIDTHS
  localparam int SAMPLE_W = 12;
  localparam int TAP_W = 12;                                 // Q1.11
  localparam int TAP_FRAC = 11;
  localparam int SUM_W = 30;
  localparam int OUT_W = 14;
  localparam int TAP_ADDR_W = 7;                             // global tap index 0 to 16T-1

  // CHAIN PACING
  // Sums get SUM_HOP registers per hop and samples one register and a
  // realignment of REALIGN lanes, so that 4 + REALIGN = 4 * SUM_HOP - T.
  localparam int SUM_HOP = (TAPS_PER_TILE == 5) ? 3 : 2;     // P
  localparam int REALIGN = 4 * SUM_HOP - TAPS_PER_TILE - 4;  // d

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;

endpackage
