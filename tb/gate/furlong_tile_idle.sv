// Idle stand-in for the hardened tile, so that the top netlist simulates without the tiles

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
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  assign stream_out_header = '0;
  assign stream_out_data = '0;
  assign stream_out_query = '0;
  assign result_out_header = '0;
  assign result_out_data = '0;
  assign scan_out = '0;

endmodule
