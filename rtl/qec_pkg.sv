// ============================================================================
// qec_pkg.sv : shared parameters of Santolina-QEC
// ============================================================================

package qec_pkg;

  // Tap count, set from the first synthesis (2 to 4)
  localparam int TAPS = 4;

  // Sample and tap widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int TAP_WIDTH    = 10;
  localparam int WORD_WIDTH   = 48;

  // Correlation engine
  localparam int BANDS_MAX        = 32;
  localparam int BLOCK_WORDS      = 256;
  localparam int INTEGRATOR_WIDTH = 22;
  localparam int STATS_WIDTH      = 64;

  // Solver
  localparam int COEF_WIDTH   = 32;
  localparam int MATRIX_WIDTH = 16;

endpackage
