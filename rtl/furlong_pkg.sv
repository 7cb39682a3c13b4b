// Shared sizes, word formats and codes of furlong and furlong_tile
package furlong_pkg;

  // Sizing
  localparam int QUERY_LANES = 2;
  localparam int TILES = 16;
  localparam int CHAIN_TILES = 8;
  localparam int LANES = TILES * QUERY_LANES;
  localparam int MAX_KEYPOINTS = 512;
  localparam int PASS_WORDS = 256;

  // Keypoints
  localparam int DESCRIPTOR_BITS = 256;
  localparam int COORD_BITS = 16;
  localparam int KEYPOINT_BITS = DESCRIPTOR_BITS + 2 * COORD_BITS;
  localparam int INDEX_BITS = 9;
  localparam int COUNT_BITS = 10;

  // Stream chain
  localparam int STREAM_DATA_BITS = 512;
  localparam int QUERY_FIELD_BITS = 16 * QUERY_LANES;
  localparam int STREAM_HEADER_BITS = 16;

  localparam int HEADER_VALID = 0;
  localparam int HEADER_KIND = 1;
  localparam int HEADER_LAST = 3;
  localparam int HEADER_SLOTS = 4;
  localparam int HEADER_TAG = 6;
  localparam int HEADER_TAG_BITS = 10;

  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_REFERENCE = 2'd1;
  localparam logic [1:0] KIND_SAMPLE = 2'd2;
  localparam logic [1:0] KIND_CORRESPONDENCE = 2'd3;

  // Result chain
  localparam int RESULT_HEADER_BITS = 10;
  localparam int RESULT_DATA_BITS = 32;
  localparam int RESULT_BITS = RESULT_HEADER_BITS + RESULT_DATA_BITS;

  localparam int RESULT_VALID = 0;
  localparam int RESULT_KIND = 1;
  localparam int RESULT_TILE = 2;
  localparam int RESULT_INDEX = 6;

  localparam logic RESULT_KIND_MATCH = 1'b0;
  localparam logic RESULT_KIND_HYPOTHESIS = 1'b1;

  localparam int HYPOTHESIS_WORDS = 9;

  // Distances
  localparam int DISTANCE_BITS = 9;
  localparam logic [DISTANCE_BITS-1:0] ABSENT_DISTANCE = 9'd511;

  // Solver and inlier test
  localparam int SOLVER_BITS = 24;
  localparam int SOLVER_FRACTION = 16;
  localparam int DEGENERATE_THRESHOLD = 16;
  localparam int THRESHOLD_BITS = 12;

  // Cycles from a tile's sample word to its first correspondence word.
  // The engine's schedule must finish inside this window.
  localparam int SOLVE_CYCLES = 176;

  // Cycles between correspondence words during inlier counting
  localparam int CORRESPONDENCE_SPACING = 4;

  // Status codes
  localparam logic [3:0] STATUS_ESTIMATE = 4'd0;
  localparam logic [3:0] STATUS_FIRST = 4'd1;
  localparam logic [3:0] STATUS_EMPTY = 4'd2;
  localparam logic [3:0] STATUS_FEW_KEYPOINTS = 4'd3;
  localparam logic [3:0] STATUS_FEW_MATCHES = 4'd4;
  localparam logic [3:0] STATUS_DEGENERATE = 4'd5;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_SEED = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_MATCH_CYCLES = 12'h014;
  localparam logic [11:0] REG_ROUND_CYCLES = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h464D_4501;
  localparam logic [7:0] RATIO_RESET = 8'd204;
  localparam logic [7:0] ROUNDS_RESET = 8'd4;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = 12'd48;
  localparam logic [31:0] SEED_RESET = 32'h0000_0001;

  // LFSR: x^32 + x^22 + x^2 + x + 1, Galois form shifting right
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

endpackage
