// Sizes shared by the hinterland-lwr units.
package lwr_pkg;

  // KERNEL SIZE
  localparam int KERNEL_TAPS = 5;        // system-response taps, 5 to 7

  // RECORD GEOMETRY
  localparam int CHIPS = 1023;           // chips per sequence period
  localparam int BINS = 2 * CHIPS;       // two samples per chip
  localparam int WORDS = 1024;           // memory words, one chip each
  localparam int PERIODS = 16;           // accumulated periods per record
  localparam int ITERATIONS = 6;         // Richardson-Lucy iterations

  // MEMORY TIMING
  localparam int MEM_LATENCY = 3;        // request cycle to read data, through a wrapper

endpackage
