// Sizes shared by the correlator's units.
package rsc_pkg;

  // SIZING
`ifdef RSC_LANES
  localparam int LANES = `RSC_LANES;                // a run at another lane count, 12 to 16
`else
  localparam int LANES = 14;                        // 12 to 16, set from the first cell count
`endif
  localparam int LAGS = 64;
  localparam int PASSES = (LAGS + LANES - 1) / LANES;
  localparam int BINS = 256;
  localparam int WORDS = BINS / 2;                  // two amplitudes a macro word
  localparam int SLOTS = 12;
  localparam int SEGMENTS = 1024;
  localparam int CENTRE_LIMIT = 96;

  // SEGMENT BUFFER READ STREAMS
  localparam int READ_LATENCY = 3;                  // request to data, CK_CORE cycles

endpackage
