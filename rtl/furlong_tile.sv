// Matcher and hypothesis tile, with stream words registered at the input
// (stage A, which the query lanes and the hypothesis engine read) and again at
// the output, so a hop takes two cycles. Results from upstream pass through
// first, and the tile's own words (lane results, then the nine hypothesis
// words) fill the free slots in order. Each lane and the engine run on a gated
// clock.

module furlong_tile import furlong_pkg::*; (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [$clog2(TILES)-1:0] tile_index,

  input  logic [STREAM_HEADER_BITS-1:0] stream_in_header,
  input  logic [STREAM_DATA_BITS-1:0] stream_in_data,
  input  logic [QUERY_FIELD_BITS-1:0] stream_in_query,
  output logic [STREAM_HEADER_BITS-1:0] stream_out_header,
  output logic [STREAM_DATA_BITS-1:0] stream_out_data,
  output logic [QUERY_FIELD_BITS-1:0] stream_out_query,

  input  logic [RESULT_HEADER_BITS-1:0] result_in_header,
  input  logic [RESULT_DATA_BITS-1:0] result_in_data,
  output logic [RESULT_HEADER_BITS-1:0] result_out_header,
  output logic [RESULT_DATA_BITS-1:0] result_out_data,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int SLOT_BITS = $clog2(LANES);
  localparam int LANE_RESULT_BITS = 2 * DISTANCE_BITS + INDEX_BITS;
  localparam int RESULT_INDEX_BITS = RESULT_HEADER_BITS - RESULT_INDEX;
  localparam int HYPOTHESIS_WORD_BITS = $clog2(HYPOTHESIS_WORDS);

  // Reset and tile number
  logic reset_n;
  logic reset_active;
  logic [TILE_BITS-1:0] tile_number;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    tile_number <= tile_index;
  end

  assign reset_active = !reset_n;

  // Stream stage A
  logic [STREAM_HEADER_BITS-1:0] stage_a_header;
  logic [STREAM_DATA_BITS-1:0] stage_a_data;
  logic [QUERY_FIELD_BITS-1:0] stage_a_query;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_a_header <= '0;
    end else begin
      stage_a_header <= stream_in_header;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_a_data <= stream_in_data;
    stage_a_query <= stream_in_query;
  end

  // Stream stage B
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stream_out_header <= '0;
    end else begin
      stream_out_header <= stage_a_header;
    end
  end

  always_ff @(posedge core_clk) begin
    stream_out_data <= stage_a_data;
    stream_out_query <= stage_a_query;
  end

  // Stage A decode
  logic stage_a_valid;
  logic [1:0] stage_a_kind;
  logic [HEADER_TAG_BITS-1:0] stage_a_tag;
  logic match_word;
  logic sample_valid;
  logic correspondence_valid;

  assign stage_a_valid = stage_a_header[HEADER_VALID];
  assign stage_a_kind = stage_a_header[HEADER_KIND +: 2];
  assign stage_a_tag = stage_a_header[HEADER_TAG +: HEADER_TAG_BITS];

  assign match_word = stage_a_valid && (stage_a_kind == KIND_QUERY || stage_a_kind == KIND_REFERENCE);
  assign sample_valid = stage_a_valid && stage_a_kind == KIND_SAMPLE && stage_a_tag == HEADER_TAG_BITS'(tile_number);
  assign correspondence_valid = stage_a_valid && stage_a_kind == KIND_CORRESPONDENCE;

  // Query lanes
  logic [QUERY_LANES-1:0] lane_clk;
  logic [QUERY_LANES-1:0] lane_enable;
  logic [QUERY_LANES-1:0] lane_busy;
  logic [QUERY_LANES-1:0] lane_pending;
  logic [QUERY_LANES-1:0] lane_taken;
  logic [QUERY_LANES-1:0][LANE_RESULT_BITS-1:0] lane_result;

  for (genvar l = 0; l < QUERY_LANES; l++) begin : lanes
    logic [SLOT_BITS-1:0] slot;

    assign slot = SLOT_BITS'(tile_number) * SLOT_BITS'(QUERY_LANES) + SLOT_BITS'(l);

    // A word in stage A reaches the lane at the next edge, so the gate opens in its cycle
    assign lane_enable[l] = match_word || lane_busy[l];

    furlong_clock_gate lane_gate (
      .clk(core_clk),
      .enable(lane_enable[l]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(lane_clk[l])
    );

    furlong_query_lane lane (
      .clk(lane_clk[l]),
      .rst_n(reset_n),
      .tile_index(tile_number),
      .slot(slot),
      .word_header(stage_a_header),
      .word_data(stage_a_data),
      .query_slice(stage_a_query[16*l +: 16]),
      .result_taken(lane_taken[l]),
      .result_pending(lane_pending[l]),
      .result(lane_result[l]),
      .busy(lane_busy[l])
    );
  end

  // Hypothesis engine
  logic engine_clk;
  logic engine_enable;
  logic engine_busy;
  logic engine_solving;
  logic engine_result_valid;
  logic engine_degenerate;
  logic [COUNT_BITS-1:0] engine_count;
  logic [8*SOLVER_BITS-1:0] engine_coefficients;

  // Keep the gate open for the cycle after result_valid so that the pulse ends
  assign engine_enable = sample_valid || correspondence_valid || engine_busy || engine_result_valid;

  furlong_clock_gate engine_gate (
    .clk(core_clk),
    .enable(engine_enable),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  furlong_hypothesis_engine engine (
    .clk(engine_clk),
    .rst_n(reset_n),
    .sample_valid(sample_valid),
    .sample_entries(stage_a_data[255:0]),
    .sample_threshold(stage_a_data[256 +: THRESHOLD_BITS]),
    .corr_valid(correspondence_valid),
    .corr_entry(stage_a_data[63:0]),
    .corr_last(stage_a_header[HEADER_LAST]),
    .busy(engine_busy),
    .solving(engine_solving),
    .result_valid(engine_result_valid),
    .degenerate(engine_degenerate),
    .inlier_count(engine_count),
    .coefficients(engine_coefficients)
  );

  // Hypothesis words waiting for the chain
  logic hypothesis_pending;
  logic [HYPOTHESIS_WORD_BITS-1:0] hypothesis_word;
  logic hypothesis_taken;
  logic [RESULT_DATA_BITS-1:0] hypothesis_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hypothesis_pending <= 1'b0;
      hypothesis_word <= '0;
    end else if (engine_result_valid) begin
      hypothesis_pending <= 1'b1;
      hypothesis_word <= '0;
    end else if (hypothesis_taken) begin
      if (hypothesis_word == HYPOTHESIS_WORD_BITS'(HYPOTHESIS_WORDS - 1)) begin
        hypothesis_pending <= 1'b0;
        hypothesis_word <= '0;
      end else begin
        hypothesis_word <= hypothesis_word + 1'b1;
      end
    end
  end

  // Word 0 is the count and the degenerate flag, words 1 to 8 are h11 to h32
  logic [SOLVER_BITS-1:0] coefficient;

  always_comb begin
    coefficient = '0;
    for (int c = 0; c < 8; c++) begin
      if (hypothesis_word == HYPOTHESIS_WORD_BITS'(c + 1)) begin
        coefficient = engine_coefficients[SOLVER_BITS*c +: SOLVER_BITS];
      end
    end
  end

  always_comb begin
    if (hypothesis_word == '0) begin
      hypothesis_data = {{(RESULT_DATA_BITS-COUNT_BITS-1){1'b0}}, engine_degenerate, engine_count};
    end else begin
      hypothesis_data = {{(RESULT_DATA_BITS-SOLVER_BITS){coefficient[SOLVER_BITS-1]}}, coefficient};
    end
  end

  // Local word: lanes in lane order, then the hypothesis words
  logic local_valid;
  logic local_kind;
  logic [RESULT_INDEX_BITS-1:0] local_index;
  logic [RESULT_HEADER_BITS-1:0] local_header;
  logic [RESULT_DATA_BITS-1:0] local_data;
  logic [QUERY_LANES-1:0] local_lane;

  always_comb begin
    local_valid = hypothesis_pending;
    local_kind = RESULT_KIND_HYPOTHESIS;
    local_index = RESULT_INDEX_BITS'(hypothesis_word);
    local_data = hypothesis_data;
    local_lane = '0;
    for (int l = QUERY_LANES - 1; l >= 0; l--) begin
      if (lane_pending[l]) begin
        local_valid = 1'b1;
        local_kind = RESULT_KIND_MATCH;
        local_index = RESULT_INDEX_BITS'(l);
        local_data = RESULT_DATA_BITS'(lane_result[l]);
        local_lane = QUERY_LANES'(1) << l;
      end
    end
  end

  always_comb begin
    local_header = '0;
    local_header[RESULT_VALID] = 1'b1;
    local_header[RESULT_KIND] = local_kind;
    local_header[RESULT_TILE +: TILE_BITS] = tile_number;
    local_header[RESULT_INDEX +: RESULT_INDEX_BITS] = local_index;
  end

  // Result chain
  logic [RESULT_HEADER_BITS-1:0] upstream_header;
  logic [RESULT_DATA_BITS-1:0] upstream_data;
  logic upstream_valid;
  logic local_sent;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      upstream_header <= '0;
    end else begin
      upstream_header <= result_in_header;
    end
  end

  always_ff @(posedge core_clk) begin
    upstream_data <= result_in_data;
  end

  assign upstream_valid = upstream_header[RESULT_VALID];
  assign local_sent = local_valid && !upstream_valid;
  assign lane_taken = local_sent ? local_lane : '0;
  assign hypothesis_taken = local_sent && local_lane == '0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_out_header <= '0;
    end else if (upstream_valid) begin
      result_out_header <= upstream_header;
    end else if (local_valid) begin
      result_out_header <= local_header;
    end else begin
      result_out_header <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    result_out_data <= upstream_valid ? upstream_data : local_data;
  end

  // Sequencing checks
  // They start at the first reset. Until then the flops hold their power-up
  // state, and the top's reset pipeline takes four edges to reach the tile.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset_n && correspondence_valid) begin
      assert (!engine_solving);
    end
    if (reset_seen && reset_n && sample_valid) begin
      assert (!hypothesis_pending);
    end
  end
`endif

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
