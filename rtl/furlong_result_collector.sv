// Result collector for the two result chains, which deliver up to two words
// a cycle. A match word's query follows from the pass (counted from the
// arrivals), the tile and the lane. Results of queries below n are paired in
// a slot buffer of one pass and written to the direction's result SRAM, one
// word a cycle, once a slot holds both halves or its only half. Hypothesis
// count words compete for the best, and the coefficient words of the best
// so far are kept.

module furlong_result_collector import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic [RESULT_HEADER_BITS-1:0] north_header,
  input  logic [RESULT_DATA_BITS-1:0] north_data,
  input  logic [RESULT_HEADER_BITS-1:0] south_header,
  input  logic [RESULT_DATA_BITS-1:0] south_data,

  // Match direction
  input  logic match_start,
  input  logic [COUNT_BITS-1:0] match_query_count,
  output logic match_done,
  output logic result_write,
  output logic [7:0] result_write_address,
  output logic [63:0] result_write_data,

  // Hypotheses
  input  logic ransac_start,
  output logic [7:0] rounds_collected,
  output logic best_valid,
  output logic [COUNT_BITS-1:0] best_count,
  output logic [8*SOLVER_BITS-1:0] best_coefficients
);

  localparam int PASS_QUERIES = TILES * QUERY_LANES;
  localparam int SLOTS = PASS_QUERIES / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PASS_BITS = $clog2(PASS_QUERIES + 1);
  localparam int LANE_RESULT_BITS = 2 * DISTANCE_BITS + INDEX_BITS;
  localparam int ROUND_WORDS = TILES * HYPOTHESIS_WORDS;

  // Input registers, north chain first
  logic [RESULT_HEADER_BITS-1:0] in_header [2];
  logic [RESULT_DATA_BITS-1:0] in_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_header[0] <= '0;
      in_header[1] <= '0;
    end else begin
      in_header[0] <= north_header;
      in_header[1] <= south_header;
    end
  end

  always_ff @(posedge clk) begin
    in_data[0] <= north_data;
    in_data[1] <= south_data;
  end

  logic [1:0] in_match;
  logic [1:0] in_hypothesis;
  logic [3:0] in_tile [2];
  logic [3:0] in_index [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [RESULT_HEADER_BITS-1:0] header;
      header = in_header[c];
      in_match[c] = header[RESULT_VALID] && header[RESULT_KIND] == RESULT_KIND_MATCH;
      in_hypothesis[c] = header[RESULT_VALID] && header[RESULT_KIND] == RESULT_KIND_HYPOTHESIS;
      in_tile[c] = header[RESULT_TILE +: 4];
      in_index[c] = header[RESULT_INDEX +: 4];
    end
  end

  // Pass tracking
  logic [COUNT_BITS-1:0] query_count;
  logic [COUNT_BITS:0] pass_base;
  logic [PASS_BITS-1:0] pass_arrivals;
  logic [PASS_BITS-1:0] arrivals_after;
  logic collecting;

  assign arrivals_after = pass_arrivals + PASS_BITS'(in_match[0]) + PASS_BITS'(in_match[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (match_start) begin
      collecting <= 1'b1;
    end else if (match_done) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_arrivals <= '0;
      pass_base <= '0;
    end else if (match_start) begin
      pass_arrivals <= '0;
      pass_base <= '0;
    end else if (arrivals_after == PASS_BITS'(PASS_QUERIES)) begin
      pass_arrivals <= '0;
      pass_base <= pass_base + (COUNT_BITS+1)'(PASS_QUERIES);
    end else begin
      pass_arrivals <= arrivals_after;
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
      query_count <= match_query_count;
    end
  end

  // Arrival decode, registered ahead of the slot buffer
  logic [COUNT_BITS:0] query_offset [2];
  logic [1:0] arrival_keep;
  logic [SLOT_BITS-1:0] arrival_slot [2];
  logic [1:0] arrival_half;
  logic [1:0] arrival_alone;
  logic [LANE_RESULT_BITS-1:0] arrival_result [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      query_offset[c] = (COUNT_BITS+1)'(in_tile[c]) * (COUNT_BITS+1)'(QUERY_LANES) + (COUNT_BITS+1)'(in_index[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_keep <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        arrival_keep[c] <= in_match[c] && pass_base + query_offset[c] < (COUNT_BITS+1)'(query_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      arrival_slot[c] <= SLOT_BITS'(query_offset[c] >> 1);
      arrival_half[c] <= query_offset[c][0];
      arrival_alone[c] <= !query_offset[c][0] && pass_base + query_offset[c] + 1'b1 >= (COUNT_BITS+1)'(query_count);
      arrival_result[c] <= in_data[c][LANE_RESULT_BITS-1:0];
    end
  end

  // Slot buffer: slot s holds queries 2s and 2s+1 of the pass, as flags and
  // results 2s + half. The lower half of the slots belongs to the north chain
  // and the upper half to the south chain, because a pair of queries lives in
  // one tile or in two neighbours of the same chain.
  logic [2*SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_complete;
  logic [LANE_RESULT_BITS-1:0] slot_result [2*SLOTS];
  logic [SLOT_BITS-1:0] next_slot;
  logic select_valid;
  logic [SLOT_BITS-1:0] select_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic chain;
        chain = s >= SLOTS / 2;
        if (arrival_keep[chain] && arrival_slot[chain] == SLOT_BITS'(s)) begin
          if (arrival_half[chain]) begin
            slot_filled[2*s+1] <= 1'b1;
            slot_complete[s] <= arrival_alone[chain] || slot_filled[2*s];
          end else begin
            slot_filled[2*s] <= 1'b1;
            slot_complete[s] <= arrival_alone[chain] || slot_filled[2*s+1];
          end
        end else begin
          if (|slot_complete && next_slot == SLOT_BITS'(s)) begin
            slot_complete[s] <= 1'b0;
          end
          if (select_valid && select_slot == SLOT_BITS'(s)) begin
            slot_filled[2*s +: 2] <= 2'b00;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic chain;
      chain = s >= SLOTS / 2;
      if (arrival_keep[chain] && arrival_slot[chain] == SLOT_BITS'(s) && arrival_half[chain]) begin
        slot_result[2*s+1] <= arrival_result[chain];
      end
      if (arrival_keep[chain] && arrival_slot[chain] == SLOT_BITS'(s) && !arrival_half[chain]) begin
        slot_result[2*s] <= arrival_result[chain];
      end
    end
  end

  // The lowest complete slot is selected, read out in the next cycle and
  // written in the one after. A pass drains long before the next one
  // arrives, so the word address follows from the base of the pass that the
  // buffer holds, which moves on once the buffer is empty.
  logic [COUNT_BITS:0] write_base;

  always_comb begin
    next_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_complete[s]) begin
        next_slot = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      select_valid <= |slot_complete;
      result_write <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= next_slot;
  end

  always_ff @(posedge clk) begin
    if (slot_filled == '0 && arrival_keep == '0) begin
      write_base <= pass_base;
    end
  end

  always_ff @(posedge clk) begin
    result_write_address <= 8'(write_base >> 1) + 8'(select_slot);
    result_write_data[31:0] <= {5'd0, slot_result[2*select_slot]};
    result_write_data[63:32] <= slot_filled[2*select_slot + 1] ? {5'd0, slot_result[2*select_slot + 1]} : 32'd0;
  end

  // Done once every pass has arrived and the last pair has been written
  logic passes_complete;

  assign passes_complete = pass_base >= (COUNT_BITS+1)'(query_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_done <= 1'b0;
    end else begin
      match_done <= collecting && passes_complete && arrival_keep == '0 && slot_filled == '0
                    && !select_valid && !result_write && !match_done;
    end
  end

  // Hypotheses: the better of this cycle's two count words first
  logic [1:0] count_word;
  logic pick_south;
  logic candidate_valid;
  logic [COUNT_BITS-1:0] candidate_count;
  logic [3:0] candidate_tile;
  logic [7:0] candidate_round;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      count_word[c] = in_hypothesis[c] && in_index[c] == 4'd0 && !in_data[c][COUNT_BITS];
    end
    pick_south = count_word[1] && (!count_word[0] || in_data[1][COUNT_BITS-1:0] > in_data[0][COUNT_BITS-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |count_word;
    end
  end

  always_ff @(posedge clk) begin
    candidate_count <= pick_south ? in_data[1][COUNT_BITS-1:0] : in_data[0][COUNT_BITS-1:0];
    candidate_tile <= pick_south ? in_tile[1] : in_tile[0];
    candidate_round <= rounds_collected;
  end

  // Coefficient words ride along one stage to stay in order with the count
  logic [1:0] coefficient_valid;
  logic [3:0] coefficient_tile [2];
  logic [2:0] coefficient_index [2];
  logic [SOLVER_BITS-1:0] coefficient_value [2];
  logic [7:0] coefficient_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        coefficient_valid[c] <= in_hypothesis[c] && in_index[c] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      coefficient_tile[c] <= in_tile[c];
      coefficient_index[c] <= 3'(in_index[c] - 1'b1);
      coefficient_value[c] <= in_data[c][SOLVER_BITS-1:0];
    end
    coefficient_round <= rounds_collected;
  end

  // Best so far. Rounds arrive in order, so a later round needs strictly
  // more inliers, and within the round a tie goes to the lower tile. The
  // round of a word is taken when it arrives, because the round count moves
  // on with the last word of a round.
  logic [7:0] best_round;
  logic [3:0] best_tile;
  logic better;
  logic [7:0] round_words;
  logic [1:0] round_arrivals;

  assign better = candidate_valid && (!best_valid || candidate_count > best_count
                  || (candidate_count == best_count && best_round == candidate_round && candidate_tile < best_tile));
  assign round_arrivals = 2'(in_hypothesis[0]) + 2'(in_hypothesis[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      rounds_collected <= '0;
      round_words <= '0;
    end else if (ransac_start) begin
      best_valid <= 1'b0;
      rounds_collected <= '0;
      round_words <= '0;
    end else begin
      if (better) begin
        best_valid <= 1'b1;
      end
      if (round_words + 8'(round_arrivals) >= 8'(ROUND_WORDS)) begin
        round_words <= round_words + 8'(round_arrivals) - 8'(ROUND_WORDS);
        rounds_collected <= rounds_collected + 1'b1;
      end else begin
        round_words <= round_words + 8'(round_arrivals);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (better) begin
      best_count <= candidate_count;
      best_tile <= candidate_tile;
      best_round <= candidate_round;
    end
  end

  // A coefficient of the tile that was best up to this cycle is kept. If a
  // new best appears in the same cycle, its own eight words overwrite it.
  // Each coefficient slot compares its own index, since read_slang mis-reads
  // a variable part-select written inside a loop.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (coefficient_valid[c] && best_valid && coefficient_tile[c] == best_tile && best_round == coefficient_round && coefficient_index[c] == 3'(k)) begin
          best_coefficients[SOLVER_BITS*k +: SOLVER_BITS] <= coefficient_value[c];
        end
      end
    end
  end

endmodule
