// Shared sizes and formats of the calibration engine.
package fogbow_pkg;

  // LANES
  localparam int LANES = 12;

  // WINDOW
  localparam int RAILS = 4;
  localparam int BEATS = 256;
  localparam int SAMPLES_PER_BEAT = 16;
  localparam int WINDOW_SAMPLES = BEATS * SAMPLES_PER_BEAT;

  // CORRELATIONS
  localparam int TAPS_PER_RAIL = 12;
  localparam int MATRIX_ENTRIES = 78;
  localparam int CORRELATIONS = MATRIX_ENTRIES + RAILS * TAPS_PER_RAIL;
  localparam int LANE_SUM_BITS = 27;
  localparam int BANK_SUM_BITS = 32;
  localparam int PREAMBLE_SYMBOL = 32;

  // SOLVER
  localparam int SOLVER_BITS = 18;
  localparam int DATA_FRACTION = 16;
  localparam int RECIP_FRACTION = 12;
  localparam int REGFILE_ENTRIES = 90;
  localparam int RHS_BASE = 78;

  // TAPS
  localparam int TAP_BITS = 12;
  localparam int TAP_COUNT = RAILS * TAPS_PER_RAIL;

endpackage
