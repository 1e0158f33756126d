// ============================================================================
// bse_pkg.sv : shared constants of the strain engine
// ============================================================================

package bse_pkg;

  // ---------------------------------------------------------------------------
  // Frame geometry
  // ---------------------------------------------------------------------------
  localparam int LANES        = 2;
  localparam int PIX_W        = 16;
  localparam int BANDS        = 4;
  localparam int BAND_COLS    = 128;
  localparam int HALO         = 3;
  localparam int STREAM_COLS  = BAND_COLS + 2 * HALO;
  localparam int ENG_BEATS    = STREAM_COLS / LANES;
  localparam int TOP_BEATS    = BAND_COLS / 2;
  localparam int ROWS         = 512;
  localparam int SENSOR_COLS  = BANDS * BAND_COLS;

  // ---------------------------------------------------------------------------
  // Moments and records
  // ---------------------------------------------------------------------------
  localparam int SUM_W        = 22;
  localparam int MOMENT_W     = 23;
  localparam int BOX_W        = 21;
  localparam int ROW_W        = 9;
  localparam int COL_W        = 9;
  localparam int MAX_RECORDS  = 64;
  // Suppression of candidates near a held record (specification 3.6)
  localparam int SUPPRESS_RADIUS = 9;
  localparam int SUPPRESS_SLOTS  = 7;
  localparam int RECORD_IDX_W = 6;
  localparam int KEY_W        = SUM_W;
  localparam int POINTER_W    = 2 + RECORD_IDX_W;
  localparam int LINK_W       = 64;
  localparam int RESULT_W     = 128;

  // ---------------------------------------------------------------------------
  // Fixed point
  // ---------------------------------------------------------------------------
  localparam int FRAC_POS     = 12;
  localparam int POS_W        = 23;
  localparam int INV_W        = 16;
  localparam int INV_FRAC     = 16;
  localparam int INDEX_W      = 8;
  localparam int STRAIN_W     = 24;
  localparam int STRAIN_FRAC  = 20;

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------
  localparam int RING_LEN     = 240;
  localparam int STATUS_W     = 40;
  localparam int FIT_CFG_W    = 112;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int ENG_CHAINS   = 4;
  localparam int TOP_CHAINS   = BANDS * ENG_CHAINS + 5;

endpackage
