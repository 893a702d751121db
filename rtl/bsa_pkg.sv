// Build constants shared by the top and the port partitions.
package bsa_pkg;

  localparam int PREAMBLE_PERIOD = 32;

  // Cycles of win_arm ahead of a window
  localparam int RUNIN = 3 * PREAMBLE_PERIOD / 16 + PREAMBLE_PERIOD / 32 + 2;

endpackage
