// One query lane, which compares its active query with both reference
// descriptors of every stream word and keeps the best distance, the second-best
// distance and the best index of the pass. The distances pass three popcount
// stages and a sort stage, so the best and second-best update starts from
// registered values. Meanwhile the shadow query fills from query words or from
// the query field, and it becomes the active query at the last word of a load
// or a pass.

module furlong_query_lane import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [$clog2(TILES)-1:0] tile_index,
  input  logic [$clog2(LANES)-1:0] slot,

  input  logic [STREAM_HEADER_BITS-1:0] word_header,
  input  logic [STREAM_DATA_BITS-1:0] word_data,
  input  logic [15:0] query_slice,

  input  logic result_taken,
  output logic result_pending,
  output logic [2*DISTANCE_BITS+INDEX_BITS-1:0] result,
  output logic busy
);

  localparam int WORD_BITS = INDEX_BITS - 1;
  localparam int CHUNKS = DESCRIPTOR_BITS / 16;

  // Stream word decode
  logic word_valid;
  logic [1:0] word_kind;
  logic word_last;
  logic [1:0] word_slots;
  logic [HEADER_TAG_BITS-1:0] word_tag;
  logic query_word;
  logic reference_word;
  logic own_query_word;
  logic field_word;

  assign word_valid = word_header[HEADER_VALID];
  assign word_kind = word_header[HEADER_KIND +: 2];
  assign word_last = word_header[HEADER_LAST];
  assign word_slots = word_header[HEADER_SLOTS +: 2];
  assign word_tag = word_header[HEADER_TAG +: HEADER_TAG_BITS];

  assign query_word = word_valid && word_kind == KIND_QUERY;
  assign reference_word = word_valid && word_kind == KIND_REFERENCE;
  assign own_query_word = query_word && word_tag == HEADER_TAG_BITS'(slot >> 1);
  assign field_word = reference_word && word_tag[HEADER_TAG_BITS-1:4] == (HEADER_TAG_BITS-4)'(tile_index);

  // Shadow and active query
  logic [DESCRIPTOR_BITS-1:0] shadow_query;
  logic [DESCRIPTOR_BITS-1:0] shadow_next;
  logic [DESCRIPTOR_BITS-1:0] active_query;

  always_comb begin
    shadow_next = shadow_query;
    if (own_query_word) begin
      shadow_next = slot[0] ? word_data[STREAM_DATA_BITS-1:DESCRIPTOR_BITS] : word_data[DESCRIPTOR_BITS-1:0];
    end
    for (int c = 0; c < CHUNKS; c++) begin
      if (field_word && word_tag[3:0] == 4'(c)) begin
        shadow_next[16*c +: 16] = query_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    shadow_query <= shadow_next;
  end

  // The swap takes the shadow with this word's slice already merged, because
  // tile 15 receives its last slice on the last reference word of a pass.
  always_ff @(posedge clk) begin
    if ((query_word || reference_word) && word_last) begin
      active_query <= shadow_next;
    end
  end

  // Stages 1 to 3: distances of both slots
  logic [DISTANCE_BITS-1:0] even_count;
  logic [DISTANCE_BITS-1:0] odd_count;

  furlong_popcount even_popcount (
    .clk(clk),
    .query(active_query),
    .reference(word_data[DESCRIPTOR_BITS-1:0]),
    .count(even_count)
  );

  furlong_popcount odd_popcount (
    .clk(clk),
    .query(active_query),
    .reference(word_data[STREAM_DATA_BITS-1:DESCRIPTOR_BITS]),
    .count(odd_count)
  );

  // Word fields alongside the popcount stages
  logic [2:0] valid_stage;
  logic [2:0] last_stage;
  logic [2:0][1:0] slots_stage;
  logic [2:0][WORD_BITS-1:0] word_stage;

  always_ff @(posedge clk) begin
    last_stage <= {last_stage[1:0], word_last};
    slots_stage <= {slots_stage[1:0], word_slots};
    word_stage <= {word_stage[1:0], word_tag[WORD_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], reference_word};
    end
  end

  // Stage 4: order the pair, 511 for an absent slot, the even slot wins a tie
  logic [DISTANCE_BITS-1:0] even_distance;
  logic [DISTANCE_BITS-1:0] odd_distance;
  logic odd_nearer;
  logic [DISTANCE_BITS-1:0] near_distance;
  logic [DISTANCE_BITS-1:0] far_distance;
  logic [INDEX_BITS-1:0] near_index;
  logic pair_valid;
  logic pair_last;

  assign even_distance = slots_stage[2][0] ? even_count : ABSENT_DISTANCE;
  assign odd_distance = slots_stage[2][1] ? odd_count : ABSENT_DISTANCE;
  assign odd_nearer = odd_distance < even_distance;

  always_ff @(posedge clk) begin
    near_distance <= odd_nearer ? odd_distance : even_distance;
    far_distance <= odd_nearer ? even_distance : odd_distance;
    near_index <= {word_stage[2], odd_nearer};
    pair_last <= last_stage[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= valid_stage[2];
    end
  end

  // Stage 5: best and second-best update, the single-cycle loop
  logic [DISTANCE_BITS-1:0] best;
  logic [DISTANCE_BITS-1:0] second;
  logic [INDEX_BITS-1:0] best_index;
  logic near_beats_best;
  logic far_beats_best;
  logic near_beats_second;
  logic [DISTANCE_BITS-1:0] best_update;
  logic [DISTANCE_BITS-1:0] second_update;
  logic [INDEX_BITS-1:0] best_index_update;
  logic pass_end;

  assign near_beats_best = near_distance < best;
  assign far_beats_best = far_distance < best;
  assign near_beats_second = near_distance < second;

  always_comb begin
    if (near_beats_best) begin
      best_update = near_distance;
      best_index_update = near_index;
      second_update = far_beats_best ? far_distance : best;
    end else begin
      best_update = best;
      best_index_update = best_index;
      second_update = near_beats_second ? near_distance : second;
    end
  end

  assign pass_end = pair_valid && pair_last;

  // The next pass starts from 511, 511 and index 0
  always_ff @(posedge clk) begin
    if (!rst_n || pass_end) begin
      best <= ABSENT_DISTANCE;
      second <= ABSENT_DISTANCE;
      best_index <= '0;
    end else if (pair_valid) begin
      best <= best_update;
      second <= second_update;
      best_index <= best_index_update;
    end
  end

  // Result, held until the tile sends it
  always_ff @(posedge clk) begin
    if (pass_end) begin
      result <= {second_update, best_update, best_index_update};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (pass_end) begin
      result_pending <= 1'b1;
    end else if (result_taken) begin
      result_pending <= 1'b0;
    end
  end

  assign busy = valid_stage != '0 || pair_valid || result_pending;

endmodule
