// Falconet-KVA package
package kva_pkg;

  // Sizing
  localparam int LANES = 1;
  localparam int LANE_BITS = 2;
  localparam int HEADS = 8;
  localparam int ELEMENTS = 16;
  localparam int MAX_LENGTH = 512;

  // Tile result slot: lane j leaves at start + n + RESULT_DELAY + j
  localparam int RESULT_DELAY = 22;

  // Lane pipeline, set by the lane's own stage count
  localparam int LANE_VALUE_DELAY = 11;
  localparam int LANE_OUTPUT_DELAY = 7;

  // Core reset pipeline to every tile
  localparam int RESET_DEPTH = 4;

endpackage
