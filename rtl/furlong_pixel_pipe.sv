// Three-stage pass-through of the ISP-to-encoder pixel bus

module furlong_pixel_pipe (
  input  logic clk,
  input  logic in_valid,
  input  logic [511:0] in_data,
  output logic out_valid,
  output logic [511:0] out_data
);

  // The stages have no reset, so beats keep flowing through a core reset
  logic stage1_valid;
  logic [511:0] stage1_data;
  logic stage2_valid;
  logic [511:0] stage2_data;
  logic stage3_valid;
  logic [511:0] stage3_data;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
    stage2_valid <= stage1_valid;
    stage2_data <= stage1_data;
    stage3_valid <= stage2_valid;
    stage3_data <= stage2_data;
  end

  assign out_valid = stage3_valid;
  assign out_data = stage3_data;

endmodule
