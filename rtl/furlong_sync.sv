// Two-flop synchronizer for single-bit crossings and reset pins

module furlong_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_first;

  always_ff @(posedge clk) begin
    sync_first <= data_in;
    data_out <= sync_first;
  end

endmodule
