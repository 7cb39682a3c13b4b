// Matrix rows of the solver as a ring of eighteen half-column slots
//
// A column is split into its upper half (rows 0 to 3) and lower half (rows 4
// to 7), and the two halves follow each other through one ring that shifts
// every cycle, so a column comes around every 18 cycles. Only the three slots
// that take writes have a multiplexer, and the other flops shift freely.
// Writes address the column slot the solver calls slot 7, which holds the
// upper half in half slot 14 after an even cycle and in 13 after an odd one,
// and the lower half one half slot higher.
//
// Odd half slots hold the complement of their data and every step inverts.
// The library's flops only have an inverted output, so a ring that shifts
// plain data would need an inverter behind every flop.
module furlong_matrix_store (
  input  logic clk,
  input  logic odd_cycle,
  input  logic [7:0] write_enable,
  input  logic [8*24-1:0] write_data,
  output logic [4*24-1:0] half_slot0,
  output logic [4*24-1:0] half_slot4,
  output logic [4*24-1:0] half_slot5,
  output logic [4*24-1:0] half_slot13,
  output logic [4*24-1:0] half_slot14,
  output logic [4*24-1:0] half_slot15
);

  localparam int HALF_SLOTS = 18;

  logic [4*24-1:0] ring [HALF_SLOTS];

  // Free shift
  for (genvar slot = 0; slot < HALF_SLOTS; slot++) begin : g_slot
    if (slot < 13 || slot > 15) begin : g_shift
      always_ff @(posedge clk) begin
        ring[slot] <= ~ring[(slot + 1) % HALF_SLOTS];
      end
    end
  end

  // Write slots
  for (genvar row = 0; row < 4; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (odd_cycle && write_enable[row]) begin
        ring[13][24*row +: 24] <= ~write_data[24*row +: 24];
      end else begin
        ring[13][24*row +: 24] <= ~ring[14][24*row +: 24];
      end

      if (odd_cycle && write_enable[row+4]) begin
        ring[14][24*row +: 24] <= write_data[24*(row+4) +: 24];
      end else if (!odd_cycle && write_enable[row]) begin
        ring[14][24*row +: 24] <= write_data[24*row +: 24];
      end else begin
        ring[14][24*row +: 24] <= ~ring[15][24*row +: 24];
      end

      if (!odd_cycle && write_enable[row+4]) begin
        ring[15][24*row +: 24] <= ~write_data[24*(row+4) +: 24];
      end else begin
        ring[15][24*row +: 24] <= ~ring[16][24*row +: 24];
      end
    end
  end

  assign half_slot0 = ring[0];
  assign half_slot4 = ring[4];
  assign half_slot5 = ~ring[5];
  assign half_slot13 = ~ring[13];
  assign half_slot14 = ring[14];
  assign half_slot15 = ~ring[15];

endmodule
