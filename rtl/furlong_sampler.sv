// RANSAC sampler. The LFSR steps once a cycle while a round draws, and each
// draw's candidate index (next[15:0] x c) >> 16 comes out of a three-stage
// multiplier. A candidate equal to an index already drawn for the same
// sample is dropped, and every accepted index reads its correspondence
// entry at once. When the fourth entry arrives the sample word goes to the
// stream source. Draws still in the multiplier when the round's last index
// is accepted are discarded, and the LFSR steps back to that index's state.

module furlong_sampler import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic seed_load,
  input  logic [31:0] seed,
  input  logic round_start,
  input  logic [COUNT_BITS-1:0] correspondence_count,

  output logic correspondence_read,
  output logic [7:0] correspondence_read_address,
  input  logic [127:0] correspondence_read_data,

  output logic sample_valid,
  output logic [3:0] sample_tile,
  output logic [4*64-1:0] sample_entries
);

  // Draw pipeline
  logic drawing;
  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic state_valid;
  logic partial_valid;
  logic [11:0] count_digits;
  logic [3:0][18:0] partial;
  logic [31:0] partial_state;
  logic sum_valid;
  logic [1:0][21:0] partial_sum;
  logic [31:0] sum_state;
  logic candidate_valid;
  logic [INDEX_BITS-1:0] candidate;
  logic [31:0] candidate_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lfsr_next = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
  assign count_digits = 12'(correspondence_count);
  assign product = 28'(partial_sum[0]) + {partial_sum[1], 6'd0};

  // Acceptance
  logic [1:0] drawn;
  logic [2:0][INDEX_BITS-1:0] drawn_index;
  logic [3:0] tile;
  logic repeated;
  logic accept;
  logic round_done;

  always_comb begin
    repeated = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < drawn && drawn_index[k] == candidate) begin
        repeated = 1'b1;
      end
    end
  end

  assign accept = candidate_valid && !repeated;
  assign round_done = accept && drawn == 2'd3 && tile == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n || round_done) begin
      drawing <= 1'b0;
      state_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      drawing <= drawing || round_start;
      state_valid <= drawing;
      partial_valid <= state_valid;
      sum_valid <= partial_valid;
      candidate_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      lfsr <= (seed == 32'd0) ? 32'd1 : seed;
    end else if (round_done) begin
      lfsr <= candidate_state;
    end else if (drawing) begin
      lfsr <= lfsr_next;
    end
  end

  // Multiplier: partial products of three bits of c, then two pairwise
  // sums, then the final sum
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= lfsr[15:0] * count_digits[3*k +: 3];
    end
    partial_state <= lfsr;
    partial_sum[0] <= 22'(partial[0]) + {partial[1], 3'd0};
    partial_sum[1] <= 22'(partial[2]) + {partial[3], 3'd0};
    sum_state <= partial_state;
    candidate <= product[16 +: INDEX_BITS];
    candidate_state <= sum_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drawn <= '0;
      tile <= '0;
    end else if (round_start) begin
      drawn <= '0;
      tile <= '0;
    end else if (accept) begin
      drawn <= drawn + 1'b1;
      if (drawn == 2'd3) begin
        tile <= tile + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && drawn != 2'd3) begin
      drawn_index[drawn] <= candidate;
    end
  end

  // Entry reads
  logic read_valid;
  logic [1:0] read_slot;
  logic [3:0] read_tile;
  logic read_half;
  logic data_valid;
  logic [1:0] data_slot;
  logic [3:0] data_tile;
  logic data_half;
  logic [2:0][63:0] assembled;
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correspondence_read <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      correspondence_read <= accept;
      read_valid <= correspondence_read;
      data_valid <= read_valid;
    end
  end

  logic [1:0] launch_slot;
  logic [3:0] launch_tile;
  logic launch_half;

  always_ff @(posedge clk) begin
    correspondence_read_address <= candidate[INDEX_BITS-1:1];
    launch_half <= candidate[0];
    launch_slot <= drawn;
    launch_tile <= tile;
    read_half <= launch_half;
    read_slot <= launch_slot;
    read_tile <= launch_tile;
    data_half <= read_half;
    data_slot <= read_slot;
    data_tile <= read_tile;
  end

  assign entry = data_half ? correspondence_read_data[127:64] : correspondence_read_data[63:0];

  always_ff @(posedge clk) begin
    if (data_valid && data_slot != 2'd3) begin
      assembled[data_slot] <= entry;
    end
  end

  assign sample_valid = data_valid && data_slot == 2'd3;
  assign sample_tile = data_tile;
  assign sample_entries = {entry, assembled[2], assembled[1], assembled[0]};

endmodule
