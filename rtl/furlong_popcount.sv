// Hamming distance of two descriptors over three register stages

module furlong_popcount import furlong_pkg::*; (
  input  logic clk,
  input  logic [DESCRIPTOR_BITS-1:0] query,
  input  logic [DESCRIPTOR_BITS-1:0] reference,
  output logic [DISTANCE_BITS-1:0] count
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = DESCRIPTOR_BITS / GROUP_BITS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BITS) + 1;
  localparam int QUARTERS = 4;
  localparam int QUARTER_GROUPS = GROUPS / QUARTERS;
  localparam int QUARTER_COUNT_BITS = $clog2(DESCRIPTOR_BITS / QUARTERS) + 1;

  // Stage 1: difference bits, counted in groups of 16
  logic [DESCRIPTOR_BITS-1:0] difference;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count_s1;

  assign difference = query ^ reference;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < GROUP_BITS; i++) begin
        group_count[g] = group_count[g] + GROUP_COUNT_BITS'(difference[g*GROUP_BITS+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_count_s1 <= group_count;
  end

  // Stage 2: quarter sums
  logic [QUARTERS-1:0][QUARTER_COUNT_BITS-1:0] quarter_count;
  logic [QUARTERS-1:0][QUARTER_COUNT_BITS-1:0] quarter_count_s2;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_count[q] = '0;
      for (int g = 0; g < QUARTER_GROUPS; g++) begin
        quarter_count[q] = quarter_count[q] + QUARTER_COUNT_BITS'(group_count_s1[q*QUARTER_GROUPS+g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_count_s2 <= quarter_count;
  end

  // Stage 3: total
  logic [DISTANCE_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      total = total + DISTANCE_BITS'(quarter_count_s2[q]);
    end
  end

  always_ff @(posedge clk) begin
    count <= total;
  end

endmodule
