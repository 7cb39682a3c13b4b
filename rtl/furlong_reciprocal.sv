// Rounded reciprocal of a pivot magnitude
//
// The start cycle normalizes the magnitude to A in [2^22, 2^23) and records
// L = floor(log2(magnitude)). A restoring divider then computes
// Q = floor(2^45 / A) at three quotient bits per cycle, a radix-4 step with
// three trial subtractions in parallel followed by a binary step, so Q is
// complete eight cycles after the start cycle. The output (Q + 1) / 2 with
// the pivot's sign is combinational from the quotient register and holds up
// to and including the next start cycle. A zero magnitude leaves Q
// meaningless, and the engine reports such a sample as degenerate.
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
  logic [22:0] divisor;
  logic [24:0] divisor_triple;
  logic [22:0] remainder;
  logic [23:0] quotient;
  logic [3:0] remaining;
  logic sign;
  logic [22:0] radix4_remainder;
  logic [1:0] radix4_digit;
  logic [22:0] next_remainder;
  logic next_bit;
  logic [23:0] half;
  logic round;

  // Normalization. A = magnitude * 2^(leading_zeros - 1) exactly, because a
  // magnitude without leading zeros is 2^23.
  always_comb begin
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(23 - i);
      end
    end
  end

  // Radix-4 step: the largest of A, 2A and 3A that still fits. The trial of
  // that multiple lies in [0, A) and the larger ones are negative, so the
  // first trial from the top with bits 25:23 clear is taken.
  always_comb begin
    logic [25:0] shifted;
    logic [25:0] trial_single;
    logic [25:0] trial_double;
    logic [25:0] trial_triple;
    shifted = {1'b0, remainder, 2'b00};
    trial_single = shifted - {3'b0, divisor};
    trial_double = shifted - {2'b0, divisor, 1'b0};
    trial_triple = shifted - {1'b0, divisor_triple};
    if (trial_triple[25:23] == 3'b000) begin
      radix4_digit = 2'd3;
      radix4_remainder = trial_triple[22:0];
    end else if (trial_double[25:23] == 3'b000) begin
      radix4_digit = 2'd2;
      radix4_remainder = trial_double[22:0];
    end else if (trial_single[25:23] == 3'b000) begin
      radix4_digit = 2'd1;
      radix4_remainder = trial_single[22:0];
    end else begin
      radix4_digit = 2'd0;
      radix4_remainder = shifted[22:0];
    end
  end

  // Binary step. Twice the remainder minus A lies in (-2^23, 2^23), so 24
  // bits hold it with its sign.
  always_comb begin
    logic [23:0] trial;
    trial = {radix4_remainder, 1'b0} - {1'b0, divisor};
    next_bit = !trial[23];
    next_remainder = trial[23] ? {radix4_remainder[21:0], 1'b0} : trial[22:0];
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
      divisor <= 23'(({1'b0, magnitude} << leading_zeros) >> 1);
      sign <= negative;
      remainder <= 23'h20_0000;
      quotient <= '0;
    end else if (remaining != 0) begin
      remainder <= next_remainder;
      quotient <= {quotient[20:0], radix4_digit, next_bit};
    end
  end

  // The first digit starts from 2^21 and never takes 3A, so 3A is formed in
  // that cycle, and until then its trial is kept from fitting.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_triple <= '1;
    end else if (remaining == 4'(CYCLES)) begin
      divisor_triple <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
    end
  end

  // Rounding and sign
  assign half = {1'b0, quotient[23:1]};
  assign round = quotient[0];
  assign reciprocal = sign ? $signed(~half + {23'b0, ~round}) : $signed(half + {23'b0, round});

endmodule
