// Shared sizes of the first-path detector.
package fpd_pkg;

  // LANES
  localparam int LANES = 4;                                  // 4, 6 or 8
  localparam int TAP_BLOCKS = (64 + LANES - 1) / LANES;
  localparam int COV_WAIT = (4608 + LANES - 1) / LANES - 384 + 64;

  // OCCASION
  localparam int PORTS = 8;
  localparam int TONES_PER_PORT = 3072;
  localparam int BEATS_PER_PORT = 1536;
  localparam int BEATS_PER_OCCASION = 12288;
  localparam int PART_BEATS_PER_PORT = 384;
  localparam int SUBBANDS = 16;
  localparam int TAPS = 64;
  localparam int RETURN_BEATS = PORTS * TAPS / 2;
  localparam int REPORT_BEATS = 12;

  // OCCASION BUS
  localparam logic [1:0] OCC_IDLE = 2'd0;
  localparam logic [1:0] OCC_OPEN = 2'd1;
  localparam logic [1:0] OCC_START = 2'd2;
  localparam logic [1:0] OCC_ABORT = 2'd3;

  // ARITHMETIC
  localparam int COV_SHIFT = 7;
  localparam int PIVOT_FLOOR = 8;

endpackage
