// Matrix rows of the solver as rings of nine column slots
//
// Every row is a ring of nine 24-bit slots that all rows rotate together, so
// that a column reaches the same slot at the same time in every row. Columns
// are only read at fixed slots (2, 7 and 8 for the solve, 0 for the factor
// copy) and only written at slot 7. A write at a rotating edge replaces the
// value moving in from slot 8.
module furlong_matrix_store (
  input  logic clk,
  input  logic rotate,
  input  logic [7:0] write_enable,
  input  logic [8*24-1:0] write_data,
  output logic [8*24-1:0] slot0,
  output logic [8*24-1:0] slot2,
  output logic [8*24-1:0] slot7,
  output logic [8*24-1:0] slot8
);

  localparam int SLOTS = 9;

  logic [23:0] ring [8][SLOTS];

  for (genvar row = 0; row < 8; row++) begin : g_row

    // Slot 7 takes the writes, the others only rotate
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot == 7) begin : g_write
        always_ff @(posedge clk) begin
          if (write_enable[row]) begin
            ring[row][slot] <= write_data[24*row +: 24];
          end else if (rotate) begin
            ring[row][slot] <= ring[row][slot+1];
          end
        end
      end else begin : g_shift
        always_ff @(posedge clk) begin
          if (rotate) begin
            ring[row][slot] <= ring[row][(slot + 1) % SLOTS];
          end
        end
      end
    end

    assign slot0[24*row +: 24] = ring[row][0];
    assign slot2[24*row +: 24] = ring[row][2];
    assign slot7[24*row +: 24] = ring[row][7];
    assign slot8[24*row +: 24] = ring[row][8];
  end

endmodule
