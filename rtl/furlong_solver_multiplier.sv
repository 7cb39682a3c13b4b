// Signed 24 x 24 multiplier with two pipeline stages
//
// The first stage forms twelve radix-4 Booth rows and reduces them with a
// carry-save tree to a sum and a carry vector. The second stage adds the two
// and also registers the round-up bit of rne(product, 16), so that the users
// of the usual 16-bit rounding do not have to OR the low product bits again.
// Operands must come straight from registers, and the product appears two
// edges after the operands.
module furlong_solver_multiplier (
  input  logic clk,
  input  logic signed [23:0] multiplicand,
  input  logic signed [23:0] multiplier,
  output logic signed [47:0] product,
  output logic round_up
);

  localparam int ROWS = 12;

  // Sign extension of every row is folded into this constant, and the
  // correction bit of the last row sits in its free bit 22.
  localparam logic [47:0] SIGN_CONSTANT = 48'h5555_5600_0000;

  logic [47:0] rows [ROWS+1];
  logic [ROWS-1:0] negate;
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [47:0] total;

  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return (((x ^ y) & z) | (~(x ^ y) & x)) << 1;
  endfunction

  // Booth rows
  always_comb begin
    logic [24:0] booth_bits;
    logic [2:0] digit;
    logic single;
    logic double;
    logic [24:0] selected;
    logic [25:0] row_bits;
    booth_bits = {multiplier, 1'b0};
    for (int i = 0; i < ROWS; i++) begin
      digit = booth_bits[2*i +: 3];
      single = digit[1] ^ digit[0];
      double = (digit == 3'b011) | (digit == 3'b100);
      negate[i] = digit[2];
      if (single) begin
        selected = {multiplicand[23], multiplicand};
      end else if (double) begin
        selected = {multiplicand, 1'b0};
      end else begin
        selected = '0;
      end
      selected = selected ^ {25{negate[i]}};
      row_bits = {~selected[24], selected};
      rows[i] = {22'b0, row_bits} << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = negate[i-1];
      end
    end
    rows[ROWS] = SIGN_CONSTANT;
    rows[ROWS][2*ROWS-2] = negate[ROWS-1];
  end

  // Carry-save tree, 13 rows to 2
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    tree_sum = csa_sum(level4[0], level4[1], level4[2]);
    tree_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // Final carry-propagate add. The flow maps a plain + to a Kogge-Stone
  // adder, so the Brent-Kung prefix is written out here: the second stage has
  // time for its deeper tree, and it needs fewer cells.
  always_comb begin
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] group_generate;
    logic [47:0] group_propagate;
    generate_bits = sum_q & carry_q;
    propagate_bits = sum_q ^ carry_q;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 48; i++) begin
        if ((i + 1) % (2 << level) == 0) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end
      end
    end
    for (int level = 4; level >= 0; level--) begin
      for (int i = 0; i < 48; i++) begin
        if ((i + 1) % (2 << level) == (1 << level) && i >= (2 << level)) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end
      end
    end
    total = propagate_bits ^ {group_generate[46:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    product <= $signed(total);
    round_up <= total[15] & ((|total[14:0]) | total[16]);
  end

endmodule
