// Furlong-ME top: frame banks, stream source, result collection, RANSAC
// control and the two chains of eight tiles

module furlong import furlong_pkg::*; (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_first,
  input  logic desc_last,
  input  logic desc_empty,
  input  logic [287:0] desc_data,

  output logic homography_valid,
  input  logic homography_ready,
  output logic homography_last,
  output logic [31:0] homography_data,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic pixel_in_valid,
  input  logic [511:0] pixel_in_data,
  output logic pixel_out_valid,
  output logic [511:0] pixel_out_data,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic [TILES-1:0] tile_reset_n;
  logic core_settled;

  furlong_sync u_core_reset_sync (
    .clk(core_clk),
    .data_in(core_rst_n),
    .data_out(core_reset_n)
  );

  furlong_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .data_in(cfg_rst_n),
    .data_out(cfg_reset_n)
  );

  furlong_reset_pipe u_reset_pipe (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .tile_reset_n(tile_reset_n),
    .settled(core_settled)
  );

  // Pixel bus
  furlong_pixel_pipe u_pixel_pipe (
    .clk(core_clk),
    .in_valid(pixel_in_valid),
    .in_data(pixel_in_data),
    .out_valid(pixel_out_valid),
    .out_data(pixel_out_data)
  );

  // Register port
  logic access_valid;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic [7:0] config_ratio;
  logic [7:0] config_rounds;
  logic [THRESHOLD_BITS-1:0] config_threshold;
  logic [31:0] config_seed;
  logic [15:0] frames_done;
  logic [3:0] last_code;
  logic busy;
  logic [15:0] match_cycles;
  logic [15:0] round_cycles;

  furlong_register_bridge u_register_bridge (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_settled(core_settled),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  furlong_registers u_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .ratio(config_ratio),
    .rounds(config_rounds),
    .threshold(config_threshold),
    .seed(config_seed),
    .frames_done(frames_done),
    .last_code(last_code),
    .busy(busy),
    .match_cycles(match_cycles),
    .round_cycles(round_cycles)
  );

  // Frame loader
  logic [1:0] descriptor_write;
  logic [7:0] descriptor_write_address;
  logic [DESCRIPTOR_BITS-1:0] descriptor_write_data;
  logic coordinate_write;
  logic [7:0] coordinate_write_address;
  logic [63:0] coordinate_write_data;
  logic load_bank;
  logic previous_bank;
  logic [1:0][COUNT_BITS-1:0] bank_count;
  logic frame_pending;
  logic frame_first;
  logic [15:0] frame_number;
  logic loading;
  logic frame_take;
  logic bank_swap;

  furlong_frame_loader u_frame_loader (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_first(desc_first),
    .desc_last(desc_last),
    .desc_empty(desc_empty),
    .desc_data(desc_data),
    .descriptor_write(descriptor_write),
    .descriptor_write_address(descriptor_write_address),
    .descriptor_write_data(descriptor_write_data),
    .coordinate_write(coordinate_write),
    .coordinate_write_address(coordinate_write_address),
    .coordinate_write_data(coordinate_write_data),
    .load_bank(load_bank),
    .previous_bank(previous_bank),
    .bank_count(bank_count),
    .frame_pending(frame_pending),
    .frame_first(frame_first),
    .frame_number(frame_number),
    .loading(loading),
    .frame_take(frame_take),
    .bank_swap(bank_swap)
  );

  // Sequencer
  logic current_bank;
  logic direction;
  logic match_start;
  logic match_reference_bank;
  logic [COUNT_BITS-1:0] match_query_count;
  logic [COUNT_BITS-1:0] match_reference_count;
  logic match_first_word;
  logic match_done;
  logic build_start;
  logic [COUNT_BITS-1:0] build_count;
  logic [7:0] build_ratio;
  logic build_done;
  logic [COUNT_BITS-1:0] built_count;
  logic ransac_start;
  logic [31:0] ransac_seed;
  logic round_start;
  logic [COUNT_BITS-1:0] correspondence_count;
  logic [THRESHOLD_BITS-1:0] round_threshold;
  logic round_first_sample;
  logic correspondence_done;
  logic [7:0] rounds_collected;
  logic best_valid;
  logic [COUNT_BITS-1:0] best_count;
  logic [8*SOLVER_BITS-1:0] best_coefficients;
  logic output_load;
  logic estimate;
  logic [31:0] status_word;
  logic output_free;
  logic output_taken;

  furlong_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .tiles_ready(core_settled),
    .frame_pending(frame_pending),
    .frame_first(frame_first),
    .frame_number(frame_number),
    .previous_bank(previous_bank),
    .bank_count(bank_count),
    .loading(loading),
    .frame_take(frame_take),
    .bank_swap(bank_swap),
    .ratio(config_ratio),
    .rounds(config_rounds),
    .threshold(config_threshold),
    .seed(config_seed),
    .frames_done(frames_done),
    .last_code(last_code),
    .busy(busy),
    .match_cycles(match_cycles),
    .round_cycles(round_cycles),
    .current_bank(current_bank),
    .direction(direction),
    .match_start(match_start),
    .match_reference_bank(match_reference_bank),
    .match_query_count(match_query_count),
    .match_reference_count(match_reference_count),
    .match_first_word(match_first_word),
    .match_done(match_done),
    .build_start(build_start),
    .build_count(build_count),
    .build_ratio(build_ratio),
    .build_done(build_done),
    .built_count(built_count),
    .ransac_start(ransac_start),
    .ransac_seed(ransac_seed),
    .round_start(round_start),
    .correspondence_count(correspondence_count),
    .round_threshold(round_threshold),
    .round_first_sample(round_first_sample),
    .correspondence_done(correspondence_done),
    .rounds_collected(rounds_collected),
    .best_valid(best_valid),
    .output_load(output_load),
    .estimate(estimate),
    .status_word(status_word),
    .output_free(output_free),
    .output_taken(output_taken)
  );

  // Stream source and sampler
  logic [3:0] descriptor_read;
  logic [4*8-1:0] descriptor_read_address;
  logic [4*DESCRIPTOR_BITS-1:0] descriptor_read_data;
  logic sample_valid;
  logic [3:0] sample_tile;
  logic [4*64-1:0] sample_entries;
  logic source_correspondence_read;
  logic [7:0] source_correspondence_address;
  logic sampler_correspondence_read;
  logic [7:0] sampler_correspondence_address;
  logic [127:0] correspondence_read_data;
  logic [STREAM_HEADER_BITS-1:0] source_header;
  logic [STREAM_DATA_BITS-1:0] source_data;
  logic [QUERY_FIELD_BITS-1:0] source_query;

  furlong_stream_source u_stream_source (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .match_start(match_start),
    .match_reference_bank(match_reference_bank),
    .match_query_count(match_query_count),
    .match_reference_count(match_reference_count),
    .match_first_word(match_first_word),
    .descriptor_read(descriptor_read),
    .descriptor_read_address(descriptor_read_address),
    .descriptor_read_data(descriptor_read_data),
    .correspondence_count(correspondence_count),
    .sample_valid(sample_valid),
    .sample_tile(sample_tile),
    .sample_entries(sample_entries),
    .sample_threshold(round_threshold),
    .round_first_sample(round_first_sample),
    .correspondence_done(correspondence_done),
    .correspondence_read(source_correspondence_read),
    .correspondence_read_address(source_correspondence_address),
    .correspondence_read_data(correspondence_read_data),
    .stream_header(source_header),
    .stream_data(source_data),
    .stream_query(source_query)
  );

  furlong_sampler u_sampler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .seed_load(ransac_start),
    .seed(ransac_seed),
    .round_start(round_start),
    .correspondence_count(correspondence_count),
    .correspondence_read(sampler_correspondence_read),
    .correspondence_read_address(sampler_correspondence_address),
    .correspondence_read_data(correspondence_read_data),
    .sample_valid(sample_valid),
    .sample_tile(sample_tile),
    .sample_entries(sample_entries)
  );

  // Tile chains: tiles 0 to 7 north, 8 to 15 south. The stream enters the
  // first tile of each chain and the results leave from it.
  logic [TILES-1:0][STREAM_HEADER_BITS-1:0] stream_in_header;
  logic [TILES-1:0][STREAM_DATA_BITS-1:0] stream_in_data;
  logic [TILES-1:0][QUERY_FIELD_BITS-1:0] stream_in_query;
  // The stream leaves the last tile of a chain unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][STREAM_HEADER_BITS-1:0] stream_out_header;
  logic [TILES-1:0][STREAM_DATA_BITS-1:0] stream_out_data;
  logic [TILES-1:0][QUERY_FIELD_BITS-1:0] stream_out_query;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0][RESULT_HEADER_BITS-1:0] result_in_header;
  logic [TILES-1:0][RESULT_DATA_BITS-1:0] result_in_data;
  logic [TILES-1:0][RESULT_HEADER_BITS-1:0] result_out_header;
  logic [TILES-1:0][RESULT_DATA_BITS-1:0] result_out_data;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    if (k % CHAIN_TILES == 0) begin : g_chain_head
      assign stream_in_header[k] = source_header;
      assign stream_in_data[k] = source_data;
      assign stream_in_query[k] = source_query;
    end else begin : g_chain_body
      assign stream_in_header[k] = stream_out_header[k-1];
      assign stream_in_data[k] = stream_out_data[k-1];
      assign stream_in_query[k] = stream_out_query[k-1];
    end

    if (k % CHAIN_TILES == CHAIN_TILES - 1) begin : g_chain_end
      assign result_in_header[k] = '0;
      assign result_in_data[k] = '0;
    end else begin : g_chain_link
      assign result_in_header[k] = result_out_header[k+1];
      assign result_in_data[k] = result_out_data[k+1];
    end

    furlong_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(tile_reset_n[k]),
      .tile_index(4'(k)),
      .stream_in_header(stream_in_header[k]),
      .stream_in_data(stream_in_data[k]),
      .stream_in_query(stream_in_query[k]),
      .stream_out_header(stream_out_header[k]),
      .stream_out_data(stream_out_data[k]),
      .stream_out_query(stream_out_query[k]),
      .result_in_header(result_in_header[k]),
      .result_in_data(result_in_data[k]),
      .result_out_header(result_out_header[k]),
      .result_out_data(result_out_data[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[4*k +: 4]),
      .scan_out(scan_out[4*k +: 4])
    );
  end

  // The top's own chains are stitched in the flow
  assign scan_out[67:64] = '0;

  // Result collector
  logic collector_write;
  logic [7:0] collector_write_address;
  logic [63:0] collector_write_data;

  furlong_result_collector u_result_collector (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .north_header(result_out_header[0]),
    .north_data(result_out_data[0]),
    .south_header(result_out_header[CHAIN_TILES]),
    .south_data(result_out_data[CHAIN_TILES]),
    .match_start(match_start),
    .match_query_count(match_query_count),
    .match_done(match_done),
    .result_write(collector_write),
    .result_write_address(collector_write_address),
    .result_write_data(collector_write_data),
    .ransac_start(ransac_start),
    .rounds_collected(rounds_collected),
    .best_valid(best_valid),
    .best_count(best_count),
    .best_coefficients(best_coefficients)
  );

  // Correspondence builder
  logic forward_read;
  logic [7:0] forward_read_address;
  logic backward_read;
  logic [7:0] backward_read_address;
  logic builder_write;
  logic [7:0] builder_write_address;
  logic [127:0] builder_write_data;
  logic [1:0][63:0] coordinate_read_data;
  logic [1:0][63:0] match_read_data;

  furlong_correspondence_builder u_correspondence_builder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(build_start),
    .query_count(build_count),
    .ratio(build_ratio),
    .done(build_done),
    .correspondence_count(built_count),
    .forward_read(forward_read),
    .forward_read_address(forward_read_address),
    .forward_read_data(match_read_data[0]),
    .current_read_data(coordinate_read_data[current_bank]),
    .backward_read(backward_read),
    .backward_read_address(backward_read_address),
    .backward_read_data(match_read_data[1]),
    .previous_read_data(coordinate_read_data[!current_bank]),
    .correspondence_write(builder_write),
    .correspondence_write_address(builder_write_address),
    .correspondence_write_data(builder_write_data)
  );

  // Homography output
  furlong_homography_output u_homography_output (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .load(output_load),
    .estimate(estimate),
    .coefficients(best_coefficients),
    .inlier_count(best_count),
    .status_word(status_word),
    .free(output_free),
    .taken(output_taken),
    .homography_valid(homography_valid),
    .homography_ready(homography_ready),
    .homography_last(homography_last),
    .homography_data(homography_data)
  );

  // Descriptor SRAMs, one per bank and keypoint parity. The loader writes
  // only the bank that the stream source does not read.
  logic [3:0] descriptor_load;

  for (genvar d = 0; d < 4; d++) begin : g_descriptor_load
    assign descriptor_load[d] = descriptor_write[d % 2] && load_bank == 1'(d / 2);
  end

  furlong_sram_256x256 u_descriptor_bank0_even (
    .clk(core_clk),
    .enable(descriptor_load[0] || descriptor_read[0]),
    .write_enable(descriptor_load[0]),
    .address(descriptor_load[0] ? descriptor_write_address : descriptor_read_address[0 +: 8]),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[0 +: DESCRIPTOR_BITS])
  );

  furlong_sram_256x256 u_descriptor_bank0_odd (
    .clk(core_clk),
    .enable(descriptor_load[1] || descriptor_read[1]),
    .write_enable(descriptor_load[1]),
    .address(descriptor_load[1] ? descriptor_write_address : descriptor_read_address[8 +: 8]),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[DESCRIPTOR_BITS +: DESCRIPTOR_BITS])
  );

  furlong_sram_256x256 u_descriptor_bank1_even (
    .clk(core_clk),
    .enable(descriptor_load[2] || descriptor_read[2]),
    .write_enable(descriptor_load[2]),
    .address(descriptor_load[2] ? descriptor_write_address : descriptor_read_address[16 +: 8]),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[2*DESCRIPTOR_BITS +: DESCRIPTOR_BITS])
  );

  furlong_sram_256x256 u_descriptor_bank1_odd (
    .clk(core_clk),
    .enable(descriptor_load[3] || descriptor_read[3]),
    .write_enable(descriptor_load[3]),
    .address(descriptor_load[3] ? descriptor_write_address : descriptor_read_address[24 +: 8]),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[3*DESCRIPTOR_BITS +: DESCRIPTOR_BITS])
  );

  // Coordinate SRAMs: written by the loader, read by the builder at i/2 in
  // the current bank and at j/2 in the previous one
  logic [1:0] coordinate_load;
  logic [1:0] coordinate_read;
  logic [1:0][7:0] coordinate_read_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coordinate_load[b] = coordinate_write && load_bank == 1'(b);
      coordinate_read[b] = (current_bank == 1'(b)) ? forward_read : backward_read;
      coordinate_read_address[b] = (current_bank == 1'(b)) ? forward_read_address : backward_read_address;
    end
  end

  furlong_sram_256x64 u_coordinate_bank0 (
    .clk(core_clk),
    .enable(coordinate_load[0] || coordinate_read[0]),
    .write_enable(coordinate_load[0]),
    .address(coordinate_load[0] ? coordinate_write_address : coordinate_read_address[0]),
    .write_data(coordinate_write_data),
    .read_data(coordinate_read_data[0])
  );

  furlong_sram_256x64 u_coordinate_bank1 (
    .clk(core_clk),
    .enable(coordinate_load[1] || coordinate_read[1]),
    .write_enable(coordinate_load[1]),
    .address(coordinate_load[1] ? coordinate_write_address : coordinate_read_address[1]),
    .write_data(coordinate_write_data),
    .read_data(coordinate_read_data[1])
  );

  // Match result SRAMs: the collector writes the direction in progress, and
  // the builder reads forward results at i/2 and backward results at j/2
  logic forward_write;
  logic backward_write;

  assign forward_write = collector_write && !direction;
  assign backward_write = collector_write && direction;

  furlong_sram_256x64 u_match_forward (
    .clk(core_clk),
    .enable(forward_write || forward_read),
    .write_enable(forward_write),
    .address(forward_write ? collector_write_address : forward_read_address),
    .write_data(collector_write_data),
    .read_data(match_read_data[0])
  );

  furlong_sram_256x64 u_match_backward (
    .clk(core_clk),
    .enable(backward_write || backward_read),
    .write_enable(backward_write),
    .address(backward_write ? collector_write_address : backward_read_address),
    .write_data(collector_write_data),
    .read_data(match_read_data[1])
  );

  // Correspondence SRAM: the builder writes it, then the sampler and the
  // stream source take turns reading it
  furlong_sram_256x128 u_correspondence (
    .clk(core_clk),
    .enable(builder_write || sampler_correspondence_read || source_correspondence_read),
    .write_enable(builder_write),
    .address(builder_write ? builder_write_address
             : (sampler_correspondence_read ? sampler_correspondence_address : source_correspondence_address)),
    .write_data(builder_write_data),
    .read_data(correspondence_read_data)
  );

endmodule
