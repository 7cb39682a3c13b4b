// Inlier test sequencing, its rounding and the inlier counter
//
// A correspondence takes twelve products on a fixed schedule that counts from
// its corr_valid cycle. Multipliers 0 and 1 take their operands 0 to 2 cycles
// after corr_valid and form the terms of w, u and v, multiplier 2 takes X'w,
// Y'w and Tw 4 to 6 cycles after it, and multiplier 3 the three squares 8 to
// 10 cycles after it. Each multiplier stays within three consecutive cycles,
// so words four or more cycles apart never collide. The count is updated 14
// cycles after corr_valid.
module furlong_inlier_counter
  import furlong_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sample_valid,
  input  logic [THRESHOLD_BITS-1:0] sample_threshold,
  input  logic degenerate,
  input  logic corr_valid,
  input  logic [63:0] corr_entry,
  input  logic corr_last,
  input  logic [8*SOLVER_BITS-1:0] coefficients,
  input  logic [25:0] floor_x,
  input  logic [25:0] floor_y,
  input  logic [25:0] floor_image,
  input  logic [2:0] round_ups,
  input  logic [47:0] square,
  output logic [3:0] load_multiplicand,
  output logic [3:0] load_multiplier,
  output logic [4*SOLVER_BITS-1:0] multiplicands,
  output logic [4*SOLVER_BITS-1:0] multipliers,
  output logic [COUNT_BITS-1:0] inlier_count,
  output logic result_valid
);

  localparam int STAGES = 14;
  localparam logic signed [23:0] ONE = 24'sh01_0000;

  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] last;
  logic [THRESHOLD_BITS-1:0] threshold;
  logic [15:0] current_x;
  logic [15:0] current_y;
  logic [15:0] current_y_late;
  logic signed [23:0] weight;
  logic signed [23:0] image_u;
  logic signed [23:0] image_v;
  logic signed [23:0] error;
  logic [47:0] square_sum;
  logic inlier;

  logic signed [23:0] h11;
  logic signed [23:0] h12;
  logic signed [23:0] h13;
  logic signed [23:0] h21;
  logic signed [23:0] h22;
  logic signed [23:0] h23;
  logic signed [23:0] h31;
  logic signed [23:0] h32;
  logic signed [23:0] offset;
  logic signed [24:0] negated_subtrahend;
  logic [26:0] term_x;
  logic [26:0] term_y;
  logic [26:0] term_image;
  logic [26:0] partial_sum;
  logic [25:0] partial_majority;
  logic [26:0] partial_carry;
  logic [26:0] projection;
  logic [26:0] error_wide;
  logic signed [23:0] projection_sat;
  logic signed [23:0] error_sat;

  function automatic logic signed [23:0] scale(input logic [15:0] coordinate);
    return {{6{coordinate[15]}}, coordinate, 2'b00};
  endfunction

  function automatic logic signed [23:0] saturate(input logic [26:0] value);
    if (value[26:23] == 4'b0000 || value[26:23] == 4'b1111) begin
      return value[23:0];
    end
    return value[26] ? 24'sh80_0000 : 24'sh7F_FFFF;
  endfunction

  assign h11 = coefficients[0 +: 24];
  assign h12 = coefficients[24 +: 24];
  assign h13 = coefficients[48 +: 24];
  assign h21 = coefficients[72 +: 24];
  assign h22 = coefficients[96 +: 24];
  assign h23 = coefficients[120 +: 24];
  assign h31 = coefficients[144 +: 24];
  assign h32 = coefficients[168 +: 24];

  // Stage flags: stage[n] is corr_valid delayed by n + 1 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      last <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], corr_valid};
      last <= {last[STAGES-2:0], corr_valid & corr_last};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      threshold <= sample_threshold;
    end
    if (corr_valid) begin
      current_x <= corr_entry[47:32];
      current_y <= corr_entry[63:48];
    end
    if (stage[3]) begin
      current_y_late <= current_y;
    end
  end

  // Operands for multipliers 0 and 1. Words are at least four cycles apart,
  // so the flags behind one selection here and below never overlap, and the
  // sources are ORed.
  always_comb begin
    load_multiplicand = 4'b0000;
    load_multiplier = 4'b0000;
    multiplicands = '0;
    multipliers = '0;

    load_multiplicand[0] = corr_valid;
    load_multiplicand[1] = corr_valid;
    multiplicands[0 +: 24] = scale(corr_entry[15:0]);
    multiplicands[24 +: 24] = scale(corr_entry[31:16]);
    load_multiplier[0] = corr_valid | stage[0] | stage[1];
    load_multiplier[1] = corr_valid | stage[0] | stage[1];
    multipliers[0 +: 24] = (h11 & {24{stage[0]}}) | (h21 & {24{stage[1]}}) | (h31 & {24{corr_valid}});
    multipliers[24 +: 24] = (h12 & {24{stage[0]}}) | (h22 & {24{stage[1]}}) | (h32 & {24{corr_valid}});

    // Multiplier 2
    load_multiplicand[2] = stage[3] | stage[4] | stage[5];
    load_multiplier[2] = stage[3];
    multipliers[48 +: 24] = weight;
    multiplicands[48 +: 24] = (scale(current_x) & {24{stage[3]}}) | (scale(current_y_late) & {24{stage[4]}}) | (24'({threshold, 2'b00}) & {24{stage[5]}});

    // Multiplier 3
    load_multiplicand[3] = stage[7] | stage[8] | stage[9];
    load_multiplier[3] = stage[7] | stage[8] | stage[9];
    multiplicands[72 +: 24] = error;
    multipliers[72 +: 24] = error;
  end

  // Projection terms w, u and v: two rounded products and an offset, added
  // as a carry-save pair that takes the two round-up bits as carry inputs
  assign term_x = {floor_x[25], floor_x};
  assign term_y = {floor_y[25], floor_y};

  always_ff @(posedge clk) begin
    if (stage[1] | stage[2] | stage[3]) begin
      offset <= (ONE & {24{stage[1]}}) | (h13 & {24{stage[2]}}) | (h23 & {24{stage[3]}});
    end
  end

  assign partial_sum = term_x ^ term_y ^ 27'(offset);
  assign partial_majority = (term_x[25:0] & term_y[25:0]) | (term_x[25:0] & 26'(offset)) | (term_y[25:0] & 26'(offset));
  assign partial_carry = {partial_majority, round_ups[0]};
  assign projection = partial_sum + partial_carry + 27'(round_ups[1]);
  assign projection_sat = saturate(projection);

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      weight <= projection_sat;
    end
    if (stage[3]) begin
      image_u <= projection_sat;
    end
    if (stage[4]) begin
      image_v <= projection_sat;
    end
  end

  // Errors ex, ey and the scaled threshold tw
  always_ff @(posedge clk) begin
    if (stage[5] | stage[6] | stage[7]) begin
      negated_subtrahend <= -25'(signed'((image_u & {24{stage[5]}}) | (image_v & {24{stage[6]}})));
    end
  end

  assign term_image = {floor_image[25], floor_image};
  assign error_wide = term_image + 27'(negated_subtrahend) + 27'(round_ups[2]);
  assign error_sat = saturate(error_wide);

  always_ff @(posedge clk) begin
    if (stage[6] | stage[7] | stage[8]) begin
      error <= error_sat;
    end
  end

  // Squares and comparison
  always_ff @(posedge clk) begin
    if (stage[10]) begin
      square_sum <= square;
    end else if (stage[11]) begin
      square_sum <= square_sum + square;
    end
    if (stage[12]) begin
      inlier <= square_sum <= square;
    end
  end

  // Counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inlier_count <= '0;
      result_valid <= 1'b0;
    end else begin
      if (sample_valid) begin
        inlier_count <= '0;
      end else if (stage[13] & inlier & ~degenerate) begin
        inlier_count <= inlier_count + 1'b1;
      end
      result_valid <= stage[13] & last[13];
    end
  end

endmodule
