// Rounded reciprocal of a pivot magnitude
//
// The start cycle normalizes the magnitude to A in [2^22, 2^23), records
// L = floor(log2(magnitude)) and forms the odd multiples 3A, 5A and 7A from
// the magnitude beside the normalization shift. A radix-8 restoring divider
// then computes Q = floor(2^45 / A), one digit of three quotient bits per
// cycle from seven trial subtractions in parallel, so Q is complete eight
// cycles after the start cycle. The output (Q + 1) / 2 with the pivot's sign
// is combinational from the quotient register and holds up to and including
// the next start cycle.
module furlong_reciprocal (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [23:0] magnitude,
  input  logic negative,
  output logic [4:0] exponent,
  output logic signed [23:0] reciprocal
);

  localparam int CYCLES = 8;

  logic [4:0] leading_zeros;
  logic [26:0] magnitude_times [4];
  logic [26:0] multiple [8];
  logic [25:0] divisor_times [4];
  logic [22:0] remainder;
  logic [23:0] quotient;
  logic [3:0] remaining;
  logic sign;
  logic [22:0] candidate [8];
  logic [22:0] next_remainder;
  logic [2:0] next_digit;
  logic [23:0] half;
  logic round;

  // Normalization and odd multiples. A = magnitude * 2^(leading_zeros - 1)
  // exactly, because a magnitude without leading zeros is 2^23.
  always_comb begin
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(23 - i);
      end
    end
    magnitude_times[0] = {3'b0, magnitude};
    magnitude_times[1] = {3'b0, magnitude} + {2'b0, magnitude, 1'b0};
    magnitude_times[2] = {3'b0, magnitude} + {1'b0, magnitude, 2'b0};
    magnitude_times[3] = {magnitude, 3'b0} - {3'b0, magnitude};
  end

  // Multiples 0 to 7 of the divisor
  always_comb begin
    multiple[0] = '0;
    multiple[1] = {4'b0, divisor_times[0][22:0]};
    multiple[2] = {3'b0, divisor_times[0][22:0], 1'b0};
    multiple[3] = {1'b0, divisor_times[1]};
    multiple[4] = {2'b0, divisor_times[0][22:0], 2'b0};
    multiple[5] = {1'b0, divisor_times[2]};
    multiple[6] = {divisor_times[1], 1'b0};
    multiple[7] = {1'b0, divisor_times[3]};
  end

  // One radix-8 digit: the largest multiple that still fits. The trials fall
  // with the multiple, so their signs form a thermometer code.
  always_comb begin
    logic [25:0] shifted;
    logic [8:0] fits;
    logic [7:0] pick;
    shifted = {remainder, 3'b000};
    fits = 9'b0_0000_0001;
    next_remainder = '0;
    next_digit = '0;
    for (int k = 1; k < 8; k++) begin
      fits[k] = ({1'b0, shifted} >= multiple[k]);
      candidate[k] = 23'({1'b0, shifted} - multiple[k]);
    end
    candidate[0] = shifted[22:0];
    for (int k = 0; k < 8; k++) begin
      pick[k] = fits[k] & !fits[k+1];
      next_remainder = next_remainder | (candidate[k] & {23{pick[k]}});
      next_digit = next_digit | (3'(k) & {3{pick[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= 4'(CYCLES);
    end else if (remaining != 0) begin
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exponent <= 5'(5'd23 - leading_zeros);
      for (int i = 0; i < 4; i++) begin
        divisor_times[i] <= 26'((magnitude_times[i] << leading_zeros) >> 1);
      end
      sign <= negative;
      remainder <= 23'h20_0000;
      quotient <= '0;
    end else if (remaining != 0) begin
      remainder <= next_remainder;
      quotient <= {quotient[20:0], next_digit};
    end
  end

  // Rounding and sign
  assign half = {1'b0, quotient[23:1]};
  assign round = quotient[0];
  assign reciprocal = sign ? $signed(~half + {23'b0, ~round}) : $signed(half + {23'b0, round});

endmodule
