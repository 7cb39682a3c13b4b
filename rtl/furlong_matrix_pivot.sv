// Pivot search over one matrix column
//
// Each row competes with the key {eligible, |value|, ~rank}, where the rank is
// the row's logical position after the earlier swaps, so the largest magnitude
// wins and the lower logical row wins a tie. The first stage takes magnitudes
// and the first round of pairs, the second stage the remaining two rounds.
module furlong_matrix_pivot (
  input  logic clk,
  input  logic [8*24-1:0] column,
  input  logic [7:0] eligible,
  input  logic [8*3-1:0] rank,
  output logic [2:0] pivot_row,
  output logic [23:0] pivot_magnitude,
  output logic pivot_negative
);

  // A candidate is {eligible, magnitude, inverse rank, row, negative}, and its
  // bits 31:4 are the key.
  localparam int WIDTH = 32;

  logic [WIDTH-1:0] entry [8];
  logic [WIDTH-1:0] pair [4];
  logic [WIDTH-1:0] pair_q [4];
  logic [WIDTH-1:0] half [2];
  logic [27:0] winner;

  function automatic logic [WIDTH-1:0] stronger(input logic [WIDTH-1:0] left, input logic [WIDTH-1:0] right);
    return (left[31:4] >= right[31:4]) ? left : right;
  endfunction

  // Magnitudes and first round
  always_comb begin
    logic [23:0] value;
    logic [23:0] magnitude;
    for (int i = 0; i < 8; i++) begin
      value = column[24*i +: 24];
      magnitude = value[23] ? -value : value;
      entry[i] = {eligible[i], magnitude, ~rank[3*i +: 3], 3'(i), value[23]};
    end
    for (int i = 0; i < 4; i++) begin
      pair[i] = stronger(entry[2*i], entry[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_q[i] <= pair[i];
    end
  end

  // Second and third rounds
  always_comb begin
    half[0] = stronger(pair_q[0], pair_q[1]);
    half[1] = stronger(pair_q[2], pair_q[3]);
    if (half[0][31:4] >= half[1][31:4]) begin
      winner = {half[0][30:7], half[0][3:0]};
    end else begin
      winner = {half[1][30:7], half[1][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    pivot_magnitude <= winner[27:4];
    pivot_row <= winner[3:1];
    pivot_negative <= winner[0];
  end

endmodule
