// Stream source for both tile chains. A match direction sends the first
// pass's query words and then every pass as 256 reference words from the
// reference bank, with the next pass's queries sliced from the query bank
// into the query field. A RANSAC round forwards the sampler's sample words
// and, SOLVE_CYCLES after the last of them, the correspondence words. SRAM
// reads are launched from registers and meet their headers two cycles later.

module furlong_stream_source import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // Match direction
  input  logic match_start,
  input  logic match_reference_bank,
  input  logic [COUNT_BITS-1:0] match_query_count,
  input  logic [COUNT_BITS-1:0] match_reference_count,
  output logic match_first_word,

  // Descriptor SRAM 2 x bank + parity
  output logic [3:0] descriptor_read,
  output logic [4*8-1:0] descriptor_read_address,
  input  logic [4*DESCRIPTOR_BITS-1:0] descriptor_read_data,

  // RANSAC round
  input  logic [COUNT_BITS-1:0] correspondence_count,
  input  logic sample_valid,
  input  logic [3:0] sample_tile,
  input  logic [4*64-1:0] sample_entries,
  input  logic [THRESHOLD_BITS-1:0] sample_threshold,
  output logic round_first_sample,
  output logic correspondence_done,

  output logic correspondence_read,
  output logic [7:0] correspondence_read_address,
  input  logic [127:0] correspondence_read_data,

  // Stream to tiles 0 and 8
  output logic [STREAM_HEADER_BITS-1:0] stream_header,
  output logic [STREAM_DATA_BITS-1:0] stream_data,
  output logic [QUERY_FIELD_BITS-1:0] stream_query
);

  localparam int QUERY_WORDS = 8 * QUERY_LANES;
  localparam int PASS_QUERIES = TILES * QUERY_LANES;
  localparam int SOLVE_WAIT_BITS = $clog2(SOLVE_CYCLES);

  // Match sequencing
  typedef enum logic [1:0] {
    MATCH_IDLE,
    MATCH_QUERY,
    MATCH_PASS
  } match_phase_t;

  match_phase_t phase;
  logic [7:0] word;
  logic [COUNT_BITS:0] next_base;
  logic reference_bank;
  logic [COUNT_BITS-1:0] query_count;
  logic [8:0] query_even_words;
  logic [8:0] query_odd_words;
  logic [8:0] reference_even_words;
  logic [8:0] reference_odd_words;
  logic last_pass;

  assign last_pass = next_base >= (COUNT_BITS+1)'(query_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= MATCH_IDLE;
    end else begin
      case (phase)
        MATCH_IDLE: begin
          if (match_start) begin
            phase <= MATCH_QUERY;
          end
        end
        MATCH_QUERY: begin
          if (word == 8'(QUERY_WORDS - 1)) begin
            phase <= MATCH_PASS;
          end
        end
        default: begin
          if (word == 8'd255 && last_pass) begin
            phase <= MATCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == MATCH_IDLE) begin
      word <= '0;
      next_base <= (COUNT_BITS+1)'(PASS_QUERIES);
    end else if (phase == MATCH_QUERY && word == 8'(QUERY_WORDS - 1)) begin
      word <= '0;
    end else begin
      word <= word + 1'b1;
      if (phase == MATCH_PASS && word == 8'd255) begin
        next_base <= next_base + (COUNT_BITS+1)'(PASS_QUERIES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
      reference_bank <= match_reference_bank;
      query_count <= match_query_count;
      query_even_words <= 9'((match_query_count + 1'b1) >> 1);
      query_odd_words <= 9'(match_query_count >> 1);
      reference_even_words <= 9'((match_reference_count + 1'b1) >> 1);
      reference_odd_words <= 9'(match_reference_count >> 1);
    end
  end

  // Launch stage: the registers below drive the descriptor SRAM pins
  logic launch_valid;
  logic launch_query;
  logic launch_last;
  logic [7:0] launch_word;
  logic [1:0] launch_present;
  logic launch_bank;
  logic [QUERY_LANES-1:0] launch_field_valid;
  logic [QUERY_LANES-1:0] launch_field_parity;

  logic [1:0] next_present;
  logic [1:0] field_read;
  logic [2*8-1:0] field_address;
  logic [QUERY_LANES-1:0] next_field_valid;
  logic [QUERY_LANES-1:0] next_field_parity;

  // Each lane's next query sits in the query bank's SRAM of its parity. With
  // at most two lanes a tile, two lanes never share a parity, so each SRAM
  // reads one query again in every word of the tile's window.
  always_comb begin
    field_read = '0;
    field_address = '0;
    next_field_valid = '0;
    next_field_parity = '0;
    for (int l = 0; l < QUERY_LANES; l++) begin
      logic [COUNT_BITS:0] query;
      query = next_base + (COUNT_BITS+1)'(word[7:4]) * (COUNT_BITS+1)'(QUERY_LANES) + (COUNT_BITS+1)'(l);
      next_field_valid[l] = query < (COUNT_BITS+1)'(query_count);
      next_field_parity[l] = query[0];
      // Constant indices here: read_slang mis-reads a variable part-select
      // written inside this loop, so each parity gets its own branch.
      if (next_field_valid[l] && query[0]) begin
        field_read[1] = 1'b1;
        field_address[15:8] = query[8:1];
      end
      if (next_field_valid[l] && !query[0]) begin
        field_read[0] = 1'b1;
        field_address[7:0] = query[8:1];
      end
    end
  end

  always_comb begin
    if (phase == MATCH_QUERY) begin
      next_present[0] = {1'b0, word} < query_even_words;
      next_present[1] = {1'b0, word} < query_odd_words;
    end else begin
      next_present[0] = {1'b0, word} < reference_even_words;
      next_present[1] = {1'b0, word} < reference_odd_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      descriptor_read <= '0;
    end else begin
      launch_valid <= phase != MATCH_IDLE;
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (phase == MATCH_QUERY) begin
            descriptor_read[2*b+p] <= (b != 32'(reference_bank)) && next_present[p];
          end else if (phase == MATCH_PASS) begin
            descriptor_read[2*b+p] <= (b == 32'(reference_bank)) ? next_present[p] : field_read[p];
          end else begin
            descriptor_read[2*b+p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (phase == MATCH_PASS && b != 32'(reference_bank)) begin
          descriptor_read_address[8*(2*b+p) +: 8] <= field_address[8*p +: 8];
        end else begin
          descriptor_read_address[8*(2*b+p) +: 8] <= word;
        end
      end
    end
    launch_query <= phase == MATCH_QUERY;
    launch_last <= (phase == MATCH_QUERY) ? (word == 8'(QUERY_WORDS - 1)) : (word == 8'd255);
    launch_word <= word;
    launch_present <= next_present;
    launch_bank <= (phase == MATCH_QUERY) ? !reference_bank : reference_bank;
    launch_field_valid <= (phase == MATCH_PASS) ? next_field_valid : '0;
    launch_field_parity <= next_field_parity;
  end

  // Read stage and data stage
  logic read_valid;
  logic read_query;
  logic read_last;
  logic [7:0] read_word;
  logic [1:0] read_present;
  logic read_bank;
  logic [QUERY_LANES-1:0] read_field_valid;
  logic [QUERY_LANES-1:0] read_field_parity;

  logic data_valid;
  logic data_query;
  logic data_last;
  logic [7:0] data_word;
  logic [1:0] data_present;
  logic data_bank;
  logic [QUERY_LANES-1:0] data_field_valid;
  logic [QUERY_LANES-1:0] data_field_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= launch_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_query <= launch_query;
    read_last <= launch_last;
    read_word <= launch_word;
    read_present <= launch_present;
    read_bank <= launch_bank;
    read_field_valid <= launch_field_valid;
    read_field_parity <= launch_field_parity;
    data_query <= read_query;
    data_last <= read_last;
    data_word <= read_word;
    data_present <= read_present;
    data_bank <= read_bank;
    data_field_valid <= read_field_valid;
    data_field_parity <= read_field_parity;
  end

  // Absent slots and lanes without a query get zeros, never the output of
  // an SRAM that was not read
  logic [STREAM_DATA_BITS-1:0] match_data;
  logic [QUERY_FIELD_BITS-1:0] match_query;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [DESCRIPTOR_BITS-1:0] descriptor;
      descriptor = descriptor_read_data[DESCRIPTOR_BITS*(2*data_bank+p) +: DESCRIPTOR_BITS];
      match_data[DESCRIPTOR_BITS*p +: DESCRIPTOR_BITS] = data_present[p] ? descriptor : '0;
    end
    for (int l = 0; l < QUERY_LANES; l++) begin
      logic [DESCRIPTOR_BITS-1:0] lane_query;
      lane_query = descriptor_read_data[DESCRIPTOR_BITS*(2*!reference_bank+data_field_parity[l]) +: DESCRIPTOR_BITS];
      match_query[16*l +: 16] = data_field_valid[l] ? lane_query[16*data_word[3:0] +: 16] : 16'd0;
    end
  end

  // Correspondence stream
  logic correspondence_pending;
  logic [SOLVE_WAIT_BITS-1:0] correspondence_timer;
  logic [COUNT_BITS-1:0] correspondence_index;
  logic last_sample;

  logic launch_correspondence;
  logic launch_correspondence_last;
  logic [COUNT_BITS-1:0] launch_correspondence_index;
  logic read_correspondence;
  logic read_correspondence_last;
  logic [COUNT_BITS-1:0] read_correspondence_index;
  logic data_correspondence;
  logic data_correspondence_last;
  logic [COUNT_BITS-1:0] data_correspondence_index;

  assign last_sample = sample_valid && sample_tile == 4'd15;

  // The first read is launched SOLVE_CYCLES - 3 cycles after the last sample
  // word, so that its word leaves SOLVE_CYCLES after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correspondence_pending <= 1'b0;
      launch_correspondence <= 1'b0;
    end else begin
      launch_correspondence <= 1'b0;
      if (last_sample) begin
        correspondence_pending <= 1'b1;
      end else if (correspondence_pending && correspondence_timer == '0) begin
        launch_correspondence <= 1'b1;
        if (correspondence_index == correspondence_count - 1'b1) begin
          correspondence_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_sample) begin
      correspondence_timer <= SOLVE_WAIT_BITS'(SOLVE_CYCLES - 4);
      correspondence_index <= '0;
    end else if (correspondence_pending) begin
      if (correspondence_timer == '0) begin
        correspondence_timer <= SOLVE_WAIT_BITS'(CORRESPONDENCE_SPACING - 1);
        correspondence_index <= correspondence_index + 1'b1;
      end else begin
        correspondence_timer <= correspondence_timer - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_correspondence_last <= correspondence_index == correspondence_count - 1'b1;
    launch_correspondence_index <= correspondence_index;
  end

  assign correspondence_read = launch_correspondence;
  assign correspondence_read_address = launch_correspondence_index[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_correspondence <= 1'b0;
      data_correspondence <= 1'b0;
    end else begin
      read_correspondence <= launch_correspondence;
      data_correspondence <= read_correspondence;
    end
  end

  always_ff @(posedge clk) begin
    read_correspondence_last <= launch_correspondence_last;
    read_correspondence_index <= launch_correspondence_index;
    data_correspondence_last <= read_correspondence_last;
    data_correspondence_index <= read_correspondence_index;
  end

  // Output register
  logic [STREAM_HEADER_BITS-1:0] next_header;
  logic [STREAM_DATA_BITS-1:0] next_data;
  logic [QUERY_FIELD_BITS-1:0] next_query;

  always_comb begin
    next_header = '0;
    next_data = '0;
    next_query = '0;
    if (data_valid) begin
      next_header[HEADER_VALID] = 1'b1;
      next_header[HEADER_KIND +: 2] = data_query ? KIND_QUERY : KIND_REFERENCE;
      next_header[HEADER_LAST] = data_last;
      next_header[HEADER_SLOTS +: 2] = data_query ? 2'b00 : data_present;
      next_header[HEADER_TAG +: HEADER_TAG_BITS] = HEADER_TAG_BITS'(data_word);
      next_data = match_data;
      next_query = match_query;
    end else if (sample_valid) begin
      next_header[HEADER_VALID] = 1'b1;
      next_header[HEADER_KIND +: 2] = KIND_SAMPLE;
      next_header[HEADER_TAG +: HEADER_TAG_BITS] = HEADER_TAG_BITS'(sample_tile);
      next_data[255:0] = sample_entries;
      next_data[256 +: THRESHOLD_BITS] = sample_threshold;
    end else if (data_correspondence) begin
      next_header[HEADER_VALID] = 1'b1;
      next_header[HEADER_KIND +: 2] = KIND_CORRESPONDENCE;
      next_header[HEADER_LAST] = data_correspondence_last;
      next_header[HEADER_TAG +: HEADER_TAG_BITS] = HEADER_TAG_BITS'(data_correspondence_index);
      next_data[63:0] = data_correspondence_index[0] ? correspondence_read_data[127:64] : correspondence_read_data[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_header <= '0;
      match_first_word <= 1'b0;
      round_first_sample <= 1'b0;
      correspondence_done <= 1'b0;
    end else begin
      stream_header <= next_header;
      match_first_word <= data_valid && data_query && data_word == 8'd0;
      round_first_sample <= sample_valid && sample_tile == 4'd0;
      correspondence_done <= data_correspondence && data_correspondence_last;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= next_data;
    stream_query <= next_query;
  end

endmodule
