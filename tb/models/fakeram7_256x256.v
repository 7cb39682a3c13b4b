// Simulation model of the fakeram7_256x256 macro. A write replaces the word, a word
// never written reads X, and rd_out is X after a cycle with ce_in low.
// A write cycle also reads, and rd_out then shows the old word (read-old).

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:255];
  integer i;

  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      mem[i] = {256{1'bx}};
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= {256{1'bx}};
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
