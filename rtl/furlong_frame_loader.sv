// Descriptor-in loader. Every beat is registered first and written to the
// bank that does not hold the previous frame in the next cycle: keypoint i
// goes to descriptor SRAM i mod 2 at word i/2, and the coordinates of an even
// keypoint wait in a register until the odd one completes the word. The
// count, first flag and number of a frame are recorded at its last beat, and
// the frame then waits for the sequencer while desc_ready stays low.

module furlong_frame_loader import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_first,
  input  logic desc_last,
  input  logic desc_empty,
  input  logic [KEYPOINT_BITS-1:0] desc_data,

  output logic [1:0] descriptor_write,
  output logic [7:0] descriptor_write_address,
  output logic [DESCRIPTOR_BITS-1:0] descriptor_write_data,
  output logic coordinate_write,
  output logic [7:0] coordinate_write_address,
  output logic [63:0] coordinate_write_data,
  output logic load_bank,

  output logic previous_bank,
  output logic [1:0][COUNT_BITS-1:0] bank_count,
  output logic frame_pending,
  output logic frame_first,
  output logic [15:0] frame_number,
  output logic loading,
  input  logic frame_take,
  input  logic bank_swap
);

  // Port
  logic ready;
  logic transfer;

  assign desc_ready = ready && rst_n;
  assign transfer = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else if (transfer && desc_last) begin
      ready <= 1'b0;
    end else if (bank_swap) begin
      ready <= 1'b1;
    end
  end

  // Beat register
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic beat_empty;
  logic [KEYPOINT_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= desc_first;
    beat_last <= desc_last;
    beat_empty <= desc_empty;
    beat_data <= desc_data;
  end

  // Keypoint placement
  logic [COUNT_BITS-1:0] load_count;
  logic [31:0] held_coordinates;
  logic keypoint;
  logic frame_end;
  logic [31:0] beat_coordinates;

  assign keypoint = beat_valid && !beat_empty && !load_count[COUNT_BITS-1];
  assign frame_end = beat_valid && beat_last;
  assign beat_coordinates = beat_data[KEYPOINT_BITS-1:DESCRIPTOR_BITS];
  assign load_bank = !previous_bank;

  assign descriptor_write[0] = keypoint && !load_count[0];
  assign descriptor_write[1] = keypoint && load_count[0];
  assign descriptor_write_address = load_count[8:1];
  assign descriptor_write_data = beat_data[DESCRIPTOR_BITS-1:0];

  // An odd keypoint completes the word. A frame that ends on an even
  // keypoint, or after one, writes that keypoint alone.
  always_comb begin
    coordinate_write = 1'b0;
    coordinate_write_data = {beat_coordinates, held_coordinates};
    if (keypoint && load_count[0]) begin
      coordinate_write = 1'b1;
    end else if (keypoint && frame_end) begin
      coordinate_write = 1'b1;
      coordinate_write_data = {32'd0, beat_coordinates};
    end else if (frame_end && load_count[0]) begin
      coordinate_write = 1'b1;
      coordinate_write_data = {32'd0, held_coordinates};
    end
  end

  assign coordinate_write_address = load_count[8:1];

  always_ff @(posedge clk) begin
    if (keypoint && !load_count[0]) begin
      held_coordinates <= beat_coordinates;
    end
  end

  // Frame bookkeeping
  logic [COUNT_BITS-1:0] next_count;
  logic [15:0] next_number;

  assign next_count = load_count + COUNT_BITS'(keypoint);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_count <= '0;
      frame_first <= 1'b0;
      frame_pending <= 1'b0;
      frame_number <= '0;
      next_number <= '0;
      bank_count <= '0;
      previous_bank <= 1'b0;
    end else begin
      if (beat_valid) begin
        loading <= !beat_last;
        load_count <= beat_last ? '0 : next_count;
      end
      if (beat_valid && !loading) begin
        frame_first <= beat_first;
      end
      if (frame_end) begin
        bank_count[load_bank] <= next_count;
        frame_number <= next_number;
        next_number <= next_number + 1'b1;
        frame_pending <= 1'b1;
      end else if (frame_take) begin
        frame_pending <= 1'b0;
      end
      if (bank_swap) begin
        previous_bank <= !previous_bank;
      end
    end
  end

endmodule
