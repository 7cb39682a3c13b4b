// Row update: sat(base - rne(product, 16)), from the product's bits 47:16
// and its round-up bit
module furlong_solver_update (
  input  logic signed [31:0] product_floor,
  input  logic round_up,
  input  logic signed [23:0] base,
  output logic signed [23:0] result
);

  logic wide;
  logic signed [25:0] difference;

  // A rounded product beyond 25 bits saturates the result on its own, so the
  // adder only needs 26 bits.
  assign wide = (product_floor[31:24] != {8{product_floor[24]}});
  assign difference = 26'(base) + ~{product_floor[24], product_floor[24:0]} + 26'(!round_up);

  always_comb begin
    if (wide) begin
      result = product_floor[31] ? 24'sh7F_FFFF : 24'sh80_0000;
    end else if (difference[25:23] == 3'b000 || difference[25:23] == 3'b111) begin
      result = difference[23:0];
    end else begin
      result = difference[25] ? 24'sh80_0000 : 24'sh7F_FFFF;
    end
  end

endmodule
