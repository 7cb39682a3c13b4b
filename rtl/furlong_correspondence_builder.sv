// Correspondence builder. Keypoint i of the current frame is looked up in the
// forward results, its best reference j in the backward results, and both
// coordinate words are read, one keypoint a cycle through a fixed pipeline.
// Pairs that pass the ratio test and the mutual check are packed two to a
// word of the correspondence SRAM, and the count is ready with done.

module furlong_correspondence_builder import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [COUNT_BITS-1:0] query_count,
  input  logic [7:0] ratio,
  output logic done,
  output logic [COUNT_BITS-1:0] correspondence_count,

  // Forward results and current coordinates, read at i/2
  output logic forward_read,
  output logic [7:0] forward_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] forward_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] current_read_data,

  // Backward results and previous coordinates, read at j/2
  output logic backward_read,
  output logic [7:0] backward_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] backward_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] previous_read_data,

  output logic correspondence_write,
  output logic [7:0] correspondence_write_address,
  output logic [127:0] correspondence_write_data
);

  // Keypoint counter, which drives the first reads
  logic running;
  logic [INDEX_BITS-1:0] index;
  logic [COUNT_BITS-1:0] count;
  logic [7:0] ratio_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (COUNT_BITS'(index) == count - 1'b1) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= '0;
      count <= query_count;
      ratio_value <= ratio;
    end else if (running) begin
      index <= index + 1'b1;
    end
  end

  assign forward_read = running;
  assign forward_read_address = index[INDEX_BITS-1:1];

  // Keypoint pipeline: forward read, forward data, backward read, backward
  // data, pack
  logic [4:0] stage_valid;
  logic [1:0][INDEX_BITS-1:0] early_index;
  logic [INDEX_BITS-1:0] lookup_index;
  logic [INDEX_BITS-1:0] lookup_reference;
  logic [DISTANCE_BITS-1:0] lookup_best;
  logic [DISTANCE_BITS-1:0] lookup_second;
  logic [31:0] lookup_current;
  logic [INDEX_BITS-1:0] check_index;
  logic check_reference_odd;
  logic [DISTANCE_BITS+7:0] check_limit;
  logic [DISTANCE_BITS+7:0] check_scaled;
  logic [31:0] check_current;
  logic [INDEX_BITS-1:0] match_index;
  logic match_reference_odd;
  logic match_ratio;
  logic [31:0] match_current;
  logic keep;
  logic [63:0] keep_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], running};
    end
  end

  // Stage 0 and 1 carry the index while the macros read
  always_ff @(posedge clk) begin
    early_index <= {early_index[0], index};
  end

  // Stage 2: forward result and current coordinates of keypoint i
  logic [2*DISTANCE_BITS+INDEX_BITS-1:0] forward_result;

  assign forward_result = early_index[1][0] ? forward_read_data[32 +: 27] : forward_read_data[0 +: 27];

  always_ff @(posedge clk) begin
    lookup_index <= early_index[1];
    lookup_reference <= forward_result[0 +: INDEX_BITS];
    lookup_best <= forward_result[INDEX_BITS +: DISTANCE_BITS];
    lookup_second <= forward_result[INDEX_BITS+DISTANCE_BITS +: DISTANCE_BITS];
    lookup_current <= early_index[1][0] ? current_read_data[63:32] : current_read_data[31:0];
  end

  // Stage 3 launches the backward reads and forms the ratio product
  assign backward_read = stage_valid[2];
  assign backward_read_address = lookup_reference[INDEX_BITS-1:1];

  always_ff @(posedge clk) begin
    check_index <= lookup_index;
    check_reference_odd <= lookup_reference[0];
    check_limit <= ratio_value * lookup_second;
    check_scaled <= {lookup_best, 8'd0};
    check_current <= lookup_current;
  end

  // Stage 4 compares while the macros read
  always_ff @(posedge clk) begin
    match_index <= check_index;
    match_reference_odd <= check_reference_odd;
    match_ratio <= check_scaled < check_limit;
    match_current <= check_current;
  end

  // Stage 5: mutual check and previous coordinates of keypoint j
  logic [INDEX_BITS-1:0] backward_index;
  logic [31:0] previous_coordinates;

  assign backward_index = match_reference_odd ? backward_read_data[32 +: INDEX_BITS] : backward_read_data[0 +: INDEX_BITS];
  assign previous_coordinates = match_reference_odd ? previous_read_data[63:32] : previous_read_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 1'b0;
    end else begin
      keep <= stage_valid[4] && match_ratio && backward_index == match_index;
    end
  end

  always_ff @(posedge clk) begin
    keep_entry <= {match_current, previous_coordinates};
  end

  // Pack two entries a word. The last entry of an odd count is written
  // alone once the pipeline has drained.
  logic [63:0] held_entry;
  logic draining;
  logic flush;
  logic pending;

  assign draining = !running && stage_valid == '0 && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= draining && pending && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pending <= 1'b1;
      end else if (flush) begin
        pending <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      correspondence_count <= '0;
    end else if (keep) begin
      correspondence_count <= correspondence_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (keep && !correspondence_count[0]) begin
      held_entry <= keep_entry;
    end
  end

  assign correspondence_write = (keep && correspondence_count[0]) || (flush && correspondence_count[0]);
  assign correspondence_write_address = correspondence_count[8:1];
  assign correspondence_write_data = flush ? {64'd0, held_entry} : {keep_entry, held_entry};

endmodule
