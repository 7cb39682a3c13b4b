// Frame sequencer. A loaded frame is taken once the previous result has left
// and the tiles are out of reset. Its configuration is captured, and it
// either gets a status at once or runs both match directions, the build and
// the RANSAC rounds. The banks swap when the correspondence list is complete
// (or with a result that needs no matching), which also reopens the loader.

module furlong_sequencer import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic tiles_ready,

  // Loader
  input  logic frame_pending,
  input  logic frame_first,
  input  logic [15:0] frame_number,
  input  logic previous_bank,
  input  logic [1:0][COUNT_BITS-1:0] bank_count,
  input  logic loading,
  output logic frame_take,
  output logic bank_swap,

  // Registers
  input  logic [7:0] ratio,
  input  logic [7:0] rounds,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  input  logic [31:0] seed,
  output logic [15:0] frames_done,
  output logic [3:0] last_code,
  output logic busy,
  output logic [15:0] match_cycles,
  output logic [15:0] round_cycles,

  // Matching and build
  output logic current_bank,
  output logic direction,
  output logic match_start,
  output logic match_reference_bank,
  output logic [COUNT_BITS-1:0] match_query_count,
  output logic [COUNT_BITS-1:0] match_reference_count,
  input  logic match_first_word,
  input  logic match_done,
  output logic build_start,
  output logic [COUNT_BITS-1:0] build_count,
  output logic [7:0] build_ratio,
  input  logic build_done,
  input  logic [COUNT_BITS-1:0] built_count,

  // RANSAC
  output logic ransac_start,
  output logic [31:0] ransac_seed,
  output logic round_start,
  output logic [COUNT_BITS-1:0] correspondence_count,
  output logic [THRESHOLD_BITS-1:0] round_threshold,
  input  logic round_first_sample,
  input  logic correspondence_done,
  input  logic [7:0] rounds_collected,
  input  logic best_valid,

  // Result
  output logic output_load,
  output logic estimate,
  output logic [31:0] status_word,
  input  logic output_free,
  input  logic output_taken
);

  // A round starts only after every hypothesis word of the round before has
  // arrived, because a tile must not get its next sample while its own words
  // still wait for the result chain. ROUND_GAP alone keeps the first sample
  // word 19 cycles behind the last correspondence word, since the sampler
  // needs 12 cycles from round_start.
  localparam int ROUND_GAP = 6;

  typedef enum logic [3:0] {
    IDLE,
    DECIDE,
    NO_MATCH,
    FORWARD,
    BACKWARD,
    BUILD,
    RANSAC,
    ROUND_START,
    ROUND,
    GAP,
    COLLECT,
    RESULT
  } state_t;

  state_t state;
  logic take;
  logic [COUNT_BITS-1:0] query_count;
  logic [COUNT_BITS-1:0] reference_count;
  logic first;
  logic [15:0] number;
  logic [7:0] round_total;
  logic [7:0] rounds_issued;
  logic [3:0] gap_count;
  logic [3:0] code;
  logic [3:0] result_code;

  assign take = state == IDLE && frame_pending && output_free && tiles_ready;
  assign frame_take = take;

  always_ff @(posedge clk) begin
    if (take) begin
      current_bank <= !previous_bank;
      query_count <= bank_count[!previous_bank];
      reference_count <= bank_count[previous_bank];
      first <= frame_first;
      number <= frame_number;
      build_ratio <= ratio;
      round_total <= (rounds == 8'd0) ? 8'd1 : rounds;
      round_threshold <= threshold;
      ransac_seed <= seed;
    end
  end

  // Status of a frame without matching
  always_comb begin
    if (first) begin
      code = STATUS_FIRST;
    end else if (query_count == '0) begin
      code = STATUS_EMPTY;
    end else begin
      code = STATUS_FEW_KEYPOINTS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (first || query_count < 4 || reference_count < 4) begin
            state <= NO_MATCH;
          end else begin
            state <= FORWARD;
          end
        end
        NO_MATCH: state <= RESULT;
        FORWARD: begin
          if (match_done) begin
            state <= BACKWARD;
          end
        end
        BACKWARD: begin
          if (match_done) begin
            state <= BUILD;
          end
        end
        BUILD: begin
          if (build_done && built_count < 4) begin
            state <= RESULT;
          end else if (build_done) begin
            state <= RANSAC;
          end
        end
        RANSAC: state <= ROUND_START;
        ROUND_START: state <= ROUND;
        ROUND: begin
          if (correspondence_done && rounds_issued + 1'b1 == round_total) begin
            state <= COLLECT;
          end else if (correspondence_done) begin
            state <= GAP;
          end
        end
        GAP: begin
          if (gap_count >= 4'(ROUND_GAP - 1) && rounds_collected == rounds_issued) begin
            state <= ROUND_START;
          end
        end
        COLLECT: begin
          if (rounds_collected == round_total) begin
            state <= RESULT;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Phase strobes
  logic state_entry;
  state_t previous_state;

  always_ff @(posedge clk) begin
    previous_state <= state;
  end

  assign state_entry = state != previous_state;
  assign match_start = (state == FORWARD || state == BACKWARD) && state_entry;
  assign build_start = state == BUILD && state_entry;
  assign ransac_start = state == RANSAC;
  assign round_start = state == ROUND_START;
  assign bank_swap = state == NO_MATCH || (state == BUILD && build_done);

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      direction <= 1'b0;
    end else if (state == FORWARD && match_done) begin
      direction <= 1'b1;
    end
  end

  assign match_reference_bank = direction ? current_bank : !current_bank;
  assign match_query_count = direction ? reference_count : query_count;
  assign match_reference_count = direction ? query_count : reference_count;
  assign build_count = query_count;

  always_ff @(posedge clk) begin
    if (state == BUILD && build_done) begin
      correspondence_count <= built_count;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANSAC) begin
      rounds_issued <= '0;
    end else if (state == ROUND && correspondence_done) begin
      rounds_issued <= rounds_issued + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == GAP && gap_count != 4'hF) begin
      gap_count <= gap_count + 1'b1;
    end else if (state != GAP) begin
      gap_count <= '0;
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (state == NO_MATCH) begin
      result_code <= code;
      status_word <= {number, 2'b00, COUNT_BITS'(0), code};
      estimate <= 1'b0;
    end else if (state == BUILD && build_done) begin
      result_code <= STATUS_FEW_MATCHES;
      status_word <= {number, 2'b00, built_count, STATUS_FEW_MATCHES};
      estimate <= 1'b0;
    end else if (state == COLLECT) begin
      result_code <= best_valid ? STATUS_ESTIMATE : STATUS_DEGENERATE;
      status_word <= {number, 2'b00, correspondence_count, best_valid ? STATUS_ESTIMATE : STATUS_DEGENERATE};
      estimate <= best_valid;
    end
  end

  assign output_load = state == RESULT;

  // Status register fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_done <= '0;
      last_code <= '0;
    end else if (output_taken) begin
      frames_done <= frames_done + 1'b1;
      last_code <= result_code;
    end
  end

  assign busy = loading || frame_pending || state != IDLE || !output_free;

  // Cycle counters
  logic match_timing;
  logic [15:0] match_counter;
  logic round_seen;
  logic [15:0] round_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_timing <= 1'b0;
      match_cycles <= '0;
    end else if (match_first_word && !direction) begin
      match_timing <= 1'b1;
    end else if (match_timing && match_done) begin
      match_timing <= 1'b0;
      match_cycles <= match_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (match_first_word) begin
      match_counter <= 16'd1;
    end else if (match_timing) begin
      match_counter <= match_counter + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_seen <= 1'b0;
      round_cycles <= '0;
    end else if (ransac_start) begin
      round_seen <= 1'b0;
    end else if (round_first_sample) begin
      round_seen <= 1'b1;
      if (round_seen) begin
        round_cycles <= round_counter;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_first_sample) begin
      round_counter <= 16'd1;
    end else if (round_seen) begin
      round_counter <= round_counter + 1'b1;
    end
  end

endmodule
