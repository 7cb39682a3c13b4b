// Core reset distribution to the tiles, and a settle flag for the top

module furlong_reset_pipe import furlong_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  output logic [TILES-1:0] tile_reset_n,
  output logic settled
);

  // Two common stages, then one flop per tile placed near its pins
  logic stage1_reset_n;
  logic stage2_reset_n;

  always_ff @(posedge clk) begin
    stage1_reset_n <= reset_n;
    stage2_reset_n <= stage1_reset_n;
    tile_reset_n <= {TILES{stage2_reset_n}};
  end

  // The tiles leave reset four edges after the top. The counter covers that
  // and also keeps the register bridge from acknowledging again before the
  // configuration side can have seen the acknowledge fall.
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

endmodule
