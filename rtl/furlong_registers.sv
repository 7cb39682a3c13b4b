// Register map on core_clk

module furlong_registers import furlong_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  output logic [7:0] ratio,
  output logic [7:0] rounds,
  output logic [THRESHOLD_BITS-1:0] threshold,
  output logic [31:0] seed,

  input  logic [15:0] frames_done,
  input  logic [3:0] last_code,
  input  logic busy,
  input  logic [15:0] match_cycles,
  input  logic [15:0] round_cycles
);

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= RATIO_RESET;
      rounds <= ROUNDS_RESET;
      threshold <= THRESHOLD_RESET;
      seed <= SEED_RESET;
    end else if (access_valid && access_write) begin
      case (access_address)
        REG_CONFIG: begin
          ratio <= access_write_data[7:0];
          rounds <= access_write_data[15:8];
        end
        REG_THRESHOLD: threshold <= access_write_data[THRESHOLD_BITS-1:0];
        REG_SEED: seed <= access_write_data;
        default: ;
      endcase
    end
  end

  // Reads
  always_comb begin
    case (access_address)
      REG_ID: access_read_data = ID_VALUE;
      REG_CONFIG: access_read_data = {16'd0, rounds, ratio};
      REG_THRESHOLD: access_read_data = {{(32-THRESHOLD_BITS){1'b0}}, threshold};
      REG_SEED: access_read_data = seed;
      REG_STATUS: access_read_data = {11'd0, busy, last_code, frames_done};
      REG_MATCH_CYCLES: access_read_data = {16'd0, match_cycles};
      REG_ROUND_CYCLES: access_read_data = {16'd0, round_cycles};
      default: access_read_data = '0;
    endcase
  end

endmodule
