package vd_pkg;

  localparam int ACS_UNITS = 64;
  localparam int BUTTERFLIES = ACS_UNITS / 2;
  localparam int STATES = 16384;
  localparam int ROWS = STATES / ACS_UNITS;
  localparam int STEP_CYCLES = ROWS + 16;
  localparam int METRIC_BITS = 16;
  localparam int TRACEBACK_READS = 79;
  localparam int DECISION_SLOTS = 80;
  localparam int DECISION_MACROS = 20;
  localparam int FIFO_DEPTH = 8;
  localparam int OUT_BYTES = 4;

  // octal 46321, 51271, 63667, 70535
  localparam logic [14:0] POLY0_RESET = 15'h4CD1;
  localparam logic [14:0] POLY1_RESET = 15'h52B9;
  localparam logic [14:0] POLY2_RESET = 15'h67B7;
  localparam logic [14:0] POLY3_RESET = 15'h715D;

endpackage
