// Pivot row normalization: sat(rne(product, 6 + L))
//
// The guard, sticky and range masks depend on L alone, which is steady for a
// whole elimination step, so they are formed beside the barrel shifter rather
// than behind it.
module furlong_solver_normalize (
  input  logic signed [47:0] product,
  input  logic [4:0] exponent,
  output logic signed [23:0] result
);

  logic [5:0] shift;
  logic [29:0] guard_mask;
  logic [29:0] sticky_mask;
  logic [47:0] range_mask;
  logic signed [23:0] floor_value;
  logic guard;
  logic sticky;
  logic round_up;
  logic in_range;
  logic [23:0] incremented;

  // Masks from the exponent
  assign shift = 6'(exponent) + 6'd6;
  assign guard_mask = 30'(30'd1 << (shift - 6'd1));
  assign sticky_mask = guard_mask - 30'd1;
  assign range_mask = 48'hFFFF_FFFF_FFFF << (shift + 6'd23);

  // Floor by the barrel shifter, rounding bits and range beside it
  assign floor_value = 24'($signed(product[47:6]) >>> exponent);
  assign guard = |(product[29:0] & guard_mask);
  assign sticky = |(product[29:0] & sticky_mask);
  assign round_up = guard & (sticky | floor_value[0]);
  assign in_range = product[47] ? ((product & range_mask) == range_mask) : ((product & range_mask) == '0);
  assign incremented = floor_value + 24'd1;

  // The increment runs beside the rounding decision and is picked at the end
  always_comb begin
    if (!in_range) begin
      result = product[47] ? 24'sh80_0000 : 24'sh7F_FFFF;
    end else if (!round_up) begin
      result = floor_value;
    end else if (!floor_value[23] && incremented[23]) begin
      result = 24'sh7F_FFFF;
    end else begin
      result = incremented;
    end
  end

endmodule
