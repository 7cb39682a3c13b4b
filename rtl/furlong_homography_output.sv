// Homography-out: the ten words of one frame's result, one per accepted cycle

module furlong_homography_output import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic load,
  input  logic estimate,
  input  logic [8*SOLVER_BITS-1:0] coefficients,
  input  logic [COUNT_BITS-1:0] inlier_count,
  input  logic [31:0] status_word,
  output logic free,
  output logic taken,

  output logic homography_valid,
  input  logic homography_ready,
  output logic homography_last,
  output logic [31:0] homography_data
);

  logic valid;
  logic [3:0] word;
  logic [3:0] next_word;
  logic transfer;
  logic [31:0] next_data;

  assign homography_valid = valid && rst_n;
  assign transfer = homography_valid && homography_ready;
  assign next_word = load ? 4'd0 : word + 1'b1;
  assign free = !valid;

  // Coefficients and count stay in place until the result is taken, so the
  // words are picked from them one at a time
  always_comb begin
    if (next_word == 4'd9) begin
      next_data = status_word;
    end else if (!estimate) begin
      next_data = '0;
    end else if (next_word == 4'd8) begin
      next_data = {{(32-COUNT_BITS){1'b0}}, inlier_count};
    end else begin
      next_data = 32'(signed'(coefficients[SOLVER_BITS*next_word[2:0] +: SOLVER_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      word <= '0;
      taken <= 1'b0;
    end else begin
      taken <= 1'b0;
      if (load) begin
        valid <= 1'b1;
        word <= '0;
      end else if (transfer) begin
        word <= next_word;
        if (word == 4'd9) begin
          valid <= 1'b0;
          taken <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load || transfer) begin
      homography_data <= next_data;
    end
  end

  assign homography_last = word == 4'd9;

endmodule
