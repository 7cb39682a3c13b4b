// Hypothesis engine: DLT build, Gauss-Jordan solve and inlier count
//
// The solve follows a fixed schedule of nine 20-cycle windows. Window 0 loads
// the sample and forms the DLT products, and window w (1 to 8) normalizes the
// pivot row of column w-1 and eliminates it from the other seven rows, one
// column every two cycles, while the pivot search and reciprocal for column w
// run alongside. Rows stay in place and a rank table records the logical row
// order for pivot ties and for the order of the coefficients. The
// coefficients are ready 170 cycles after sample_valid, and correspondence
// words may come from then on.
module furlong_hypothesis_engine
  import furlong_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sample_valid,
  input  logic [255:0] sample_entries,
  input  logic [THRESHOLD_BITS-1:0] sample_threshold,
  input  logic corr_valid,
  input  logic [63:0] corr_entry,
  input  logic corr_last,
  output logic busy,
  output logic solving,
  output logic result_valid,
  output logic degenerate,
  output logic [COUNT_BITS-1:0] inlier_count,
  output logic [8*SOLVER_BITS-1:0] coefficients
);

  localparam int WINDOW_CYCLES = 20;
  localparam int LAST_WINDOW = 8;
  localparam int RECIPROCAL_TICK = 10;
  localparam int COEFFICIENT_TICK = 8;
  localparam int DONE_TICK = COEFFICIENT_TICK + 7;
  localparam logic signed [23:0] ONE = 24'sh01_0000;

  typedef logic signed [23:0] word_t;

  // Schedule position
  logic [3:0] window;
  logic [4:0] tick;
  logic [3:0] next_window;
  logic [4:0] next_tick;
  logic [3:0] after_window;
  logic [4:0] after_tick;

  // Sample
  logic [255:0] sample;
  word_t previous_x [4];
  word_t previous_y [4];
  word_t current_x [4];
  word_t current_y [4];

  // Matrix and pivot state
  logic [4*24-1:0] half_slot0;
  logic [4*24-1:0] half_slot4;
  logic [4*24-1:0] half_slot5;
  logic [4*24-1:0] half_slot13;
  logic [4*24-1:0] half_slot14;
  logic [4*24-1:0] half_slot15;
  logic [7:0] write_enable;
  logic [8*24-1:0] write_data;
  logic [4*24-1:0] factor_half [2];
  logic [2:0] rank [8];
  logic [7:0] used;
  logic [2:0] pivot_current;
  logic [2:0] pivot_next;
  logic [2:0] pivot_history [8];
  logic [2:0] pivot_row;
  logic [23:0] pivot_magnitude;
  logic pivot_negative;
  logic [4:0] reciprocal_exponent;
  word_t reciprocal_value;
  logic reciprocal_start;
  word_t quotient;
  logic [4:0] exponent;
  word_t normalized;
  word_t normalized_late;
  word_t normalize_result;
  word_t coefficient [8];

  // Operation decode
  localparam logic [1:0] SOURCE_FACTOR = 2'd0;
  localparam logic [1:0] SOURCE_STORE = 2'd1;
  localparam logic [1:0] SOURCE_SAMPLE_X = 2'd2;
  localparam logic [1:0] SOURCE_SAMPLE_Y = 2'd3;

  localparam logic [1:0] SOURCE_NORMALIZED = 2'd0;
  localparam logic [1:0] SOURCE_RECIPROCAL = 2'd1;
  localparam logic [1:0] SOURCE_QUOTIENT = 2'd2;
  localparam logic [1:0] SOURCE_SAMPLE = 2'd3;

  logic norm_op;
  logic eliminate_op;
  logic dlt_op;
  logic phase;
  logic [2:0] op_pivot;
  logic [3:0] decode_load;
  logic [3:0] decode_update;
  logic [3:0] decode_norm;
  logic [2:0] decode_row [4];
  logic [1:0] decode_source_a [4];
  logic [1:0] decode_source_b [4];
  logic [3:0] lane_load;
  logic [3:0] lane_update;
  logic [3:0] lane_norm;
  logic [2:0] lane_row [4];
  logic [1:0] lane_source_a [4];
  logic [1:0] lane_source_b [4];
  logic lane_zero;
  logic lane_pivot_write;
  logic [2:0] lane_pivot;
  word_t solve_multiplicand [4];
  word_t solve_multiplier [4];

  // Multipliers and their tags
  word_t multiplicand [4];
  word_t multiplier [4];
  logic [4*48-1:0] products;
  logic [3:0] round_ups;
  logic [3:0] update_valid [3];
  logic [2:0] update_row [3][4];
  logic [3:0] update_zero [3];
  logic [3:0] norm_valid [3];
  logic pivot_write_valid [3];
  logic [2:0] pivot_write_row [3];
  word_t update_base [4];
  word_t update_result [4];
  logic [47:0] norm_product;

  // Inlier phase
  logic [3:0] inlier_load_multiplicand;
  logic [3:0] inlier_load_multiplier;
  logic [4*24-1:0] inlier_multiplicands;
  logic [4*24-1:0] inlier_multipliers;

  // Load columns
  logic load_now;
  logic [3:0] load_column;

  function automatic word_t scale(input logic [15:0] coordinate);
    return {{6{coordinate[15]}}, coordinate, 2'b00};
  endfunction

  function automatic word_t lane_word(input logic [4*24-1:0] bus, input logic [1:0] lane);
    case (lane)
      2'd0: return bus[23:0];
      2'd1: return bus[47:24];
      2'd2: return bus[71:48];
      default: return bus[95:72];
    endcase
  endfunction

  // Schedule counters. The next position is kept in registers of its own,
  // so that the operation decode starts from flops.
  always_comb begin
    if (next_tick == 5'(WINDOW_CYCLES - 1)) begin
      after_window = next_window + 4'd1;
      after_tick = '0;
    end else begin
      after_window = next_window;
      after_tick = next_tick + 5'd1;
    end
  end

  // Window 0 starts at tick 6 in the sample_valid cycle, which puts the
  // pivot search of column 0 at tick 8 right after column 0 is loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solving <= 1'b0;
      window <= '0;
      tick <= '0;
      next_window <= '0;
      next_tick <= '0;
    end else if (sample_valid) begin
      solving <= 1'b1;
      window <= '0;
      tick <= 5'd7;
      next_window <= '0;
      next_tick <= 5'd8;
    end else if (solving) begin
      window <= next_window;
      tick <= next_tick;
      next_window <= after_window;
      next_tick <= after_tick;
      if (window == 4'(LAST_WINDOW) && tick == 5'(DONE_TICK)) begin
        solving <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (sample_valid) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

  // Sample register
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample <= sample_entries;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      previous_x[c] = scale(sample[64*c +: 16]);
      previous_y[c] = scale(sample[64*c+16 +: 16]);
      current_x[c] = scale(sample[64*c+32 +: 16]);
      current_y[c] = scale(sample[64*c+48 +: 16]);
    end
  end

  // Column loads pass the store's write slot one column every two cycles
  always_comb begin
    load_now = 1'b0;
    load_column = '0;
    if (solving && window == 4'd0 && tick >= 5'd7 && tick <= 5'd17 && tick[0]) begin
      load_now = 1'b1;
      load_column = 4'((tick - 5'd7) >> 1);
    end
    if (solving && window == 4'd1 && tick == 5'd3) begin
      load_now = 1'b1;
      load_column = 4'd8;
    end
  end

  // Operation decode, one cycle ahead of the operand capture. The position
  // two cycles on gives the operation whose operands are captured next
  // cycle, and its lane controls are registered.
  always_comb begin
    logic [3:0] columns_left;
    columns_left = 4'(LAST_WINDOW) - after_window;
    norm_op = 1'b0;
    eliminate_op = 1'b0;
    dlt_op = 1'b0;
    if (solving && after_window != 4'd0) begin
      norm_op = !after_tick[0] && (after_tick <= {columns_left, 1'b0});
      eliminate_op = (after_tick >= 5'd4) && (after_tick <= {columns_left, 1'b0} + 5'd5);
    end
    if (solving && after_window == 4'd0 && after_tick >= 5'd16) begin
      dlt_op = 1'b1;
    end
  end

  assign phase = after_tick[0];
  assign op_pivot = (after_tick == '0) ? pivot_next : pivot_current;

  // Multiplier lanes: lane m serves rows m and m+4. The pivot row always
  // takes the first slot of its lane, so its normalization lines up with the
  // first elimination half of a column.
  always_comb begin
    logic pivot_lane;
    for (int m = 0; m < 4; m++) begin
      pivot_lane = (op_pivot[1:0] == 2'(m));
      decode_load[m] = 1'b0;
      decode_update[m] = 1'b0;
      decode_norm[m] = 1'b0;
      decode_row[m] = {phase, 2'(m)};
      decode_source_a[m] = SOURCE_FACTOR;
      decode_source_b[m] = SOURCE_NORMALIZED;
      if (norm_op && pivot_lane) begin
        decode_load[m] = 1'b1;
        decode_norm[m] = 1'b1;
        decode_row[m] = op_pivot;
        decode_source_a[m] = SOURCE_STORE;
        decode_source_b[m] = (after_tick == '0) ? SOURCE_RECIPROCAL : SOURCE_QUOTIENT;
      end else if (eliminate_op && !(!phase && pivot_lane)) begin
        decode_load[m] = 1'b1;
        decode_update[m] = 1'b1;
        decode_row[m] = pivot_lane ? {~op_pivot[2], 2'(m)} : {phase, 2'(m)};
      end else if (dlt_op) begin
        decode_load[m] = 1'b1;
        decode_update[m] = 1'b1;
        decode_source_a[m] = after_tick[1] ? SOURCE_SAMPLE_Y : SOURCE_SAMPLE_X;
        decode_source_b[m] = SOURCE_SAMPLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load <= '0;
      lane_update <= '0;
      lane_norm <= '0;
      lane_pivot_write <= 1'b0;
    end else begin
      lane_load <= decode_load;
      lane_update <= decode_update;
      lane_norm <= decode_norm;
      lane_pivot_write <= eliminate_op && !phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      lane_row[m] <= decode_row[m];
      lane_source_a[m] <= decode_source_a[m];
      lane_source_b[m] <= decode_source_b[m];
    end
    lane_zero <= dlt_op;
    lane_pivot <= op_pivot;
  end

  // Operand selection
  always_comb begin
    logic [1:0] entry;
    for (int m = 0; m < 4; m++) begin
      entry = {lane_row[m][2], 1'(m >> 1)};
      case (lane_source_a[m])
        SOURCE_FACTOR: solve_multiplicand[m] = (lane_row[m][2] ^ tick[0]) ? lane_word(factor_half[0], 2'(m)) : lane_word(~factor_half[1], 2'(m));
        SOURCE_STORE: solve_multiplicand[m] = lane_row[m][2] ? lane_word(half_slot5, 2'(m)) : lane_word(half_slot4, 2'(m));
        SOURCE_SAMPLE_X: solve_multiplicand[m] = previous_x[entry];
        default: solve_multiplicand[m] = previous_y[entry];
      endcase
      case (lane_source_b[m])
        SOURCE_NORMALIZED: solve_multiplier[m] = normalized;
        SOURCE_RECIPROCAL: solve_multiplier[m] = reciprocal_value;
        SOURCE_QUOTIENT: solve_multiplier[m] = quotient;
        default: solve_multiplier[m] = m[0] ? current_y[entry] : current_x[entry];
      endcase
    end
  end

  // Operand registers. Inlier loads come only while the solver is idle, so
  // the two sources are ORed.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (inlier_load_multiplicand[m] || lane_load[m]) begin
        multiplicand[m] <= (inlier_multiplicands[24*m +: 24] & {24{inlier_load_multiplicand[m]}}) | (solve_multiplicand[m] & {24{lane_load[m]}});
      end
      if (inlier_load_multiplier[m] || lane_load[m]) begin
        multiplier[m] <= (inlier_multipliers[24*m +: 24] & {24{inlier_load_multiplier[m]}}) | (solve_multiplier[m] & {24{lane_load[m]}});
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    furlong_solver_multiplier u_multiplier (
      .clk(clk),
      .multiplicand(multiplicand[m]),
      .multiplier(multiplier[m]),
      .product(products[48*m +: 48]),
      .round_up(round_ups[m])
    );
  end

  // Tags travel with the operands to the product stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        update_valid[s] <= '0;
        norm_valid[s] <= '0;
        pivot_write_valid[s] <= 1'b0;
      end
    end else begin
      update_valid[0] <= lane_update;
      norm_valid[0] <= lane_norm;
      pivot_write_valid[0] <= lane_pivot_write;
      for (int s = 1; s < 3; s++) begin
        update_valid[s] <= update_valid[s-1];
        norm_valid[s] <= norm_valid[s-1];
        pivot_write_valid[s] <= pivot_write_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      update_row[0][m] <= lane_row[m];
    end
    update_zero[0] <= {4{lane_zero}};
    update_zero[1] <= update_zero[0];
    update_zero[2] <= update_zero[1];
    pivot_write_row[0] <= lane_pivot;
    for (int s = 1; s < 3; s++) begin
      for (int m = 0; m < 4; m++) begin
        update_row[s][m] <= update_row[s-1][m];
      end
      pivot_write_row[s] <= pivot_write_row[s-1];
    end
  end

  // Row updates. A row's old value is read in the product cycle, when it
  // sits in half slot 15 in both halves of a column. Only the partner of a
  // lower pivot row is read from the upper half in an odd cycle, when it has
  // moved on to half slot 14.
  for (genvar m = 0; m < 4; m++) begin : g_update
    always_comb begin
      logic partner;
      partner = !update_row[2][m][2] && tick[0];
      update_base[m] = (lane_word(half_slot14, 2'(m)) & {24{!update_zero[2][m] && partner}}) | (lane_word(half_slot15, 2'(m)) & {24{!update_zero[2][m] && !partner}});
    end

    furlong_solver_update u_update (
      .product_floor(products[48*m+16 +: 32]),
      .round_up(round_ups[m]),
      .base(update_base[m]),
      .result(update_result[m])
    );
  end

  // Pivot row normalization
  always_comb begin
    norm_product = '0;
    for (int m = 0; m < 4; m++) begin
      norm_product = norm_product | (products[48*m +: 48] & {48{norm_valid[2][m]}});
    end
  end

  furlong_solver_normalize u_normalize (
    .product(norm_product),
    .exponent(exponent),
    .result(normalize_result)
  );

  always_ff @(posedge clk) begin
    if (|norm_valid[2]) begin
      normalized <= normalize_result;
    end
    if (pivot_write_valid[0]) begin
      normalized_late <= normalized;
    end
  end

  // Store writes. Loads, pivot writes and row updates never meet on one row
  // in one cycle, so their data are simply ORed.
  always_comb begin
    logic even;
    logic [1:0] entry;
    word_t load_value;
    logic pivot_hit;
    logic update_hit;
    for (int i = 0; i < 8; i++) begin
      even = !i[0];
      entry = 2'(i >> 1);
      case (load_column)
        4'd0: load_value = even ? previous_x[entry] : '0;
        4'd1: load_value = even ? previous_y[entry] : '0;
        4'd2: load_value = even ? ONE : '0;
        4'd3: load_value = even ? '0 : previous_x[entry];
        4'd4: load_value = even ? '0 : previous_y[entry];
        4'd5: load_value = even ? '0 : ONE;
        default: load_value = even ? current_x[entry] : current_y[entry];
      endcase
      pivot_hit = pivot_write_valid[2] && pivot_write_row[2] == 3'(i);
      update_hit = update_valid[2][i % 4] && (update_row[2][i % 4] == 3'(i));
      write_enable[i] = load_now || pivot_hit || update_hit;
      write_data[24*i +: 24] = (load_value & {24{load_now}}) | (normalized_late & {24{pivot_hit}}) | (update_result[i % 4] & {24{update_hit}});
    end
  end

  // A column moves one column slot every two cycles and returns to the same
  // slot every 18 cycles, two cycles earlier in each window. That matches a
  // step that handles one column fewer than the step before, so every read
  // and write uses a fixed slot. Column slot s holds its upper half in half
  // slot 2s in odd cycles and in 2s-1 in even cycles, and its lower half one
  // half slot higher.
  furlong_matrix_store u_store (
    .clk(clk),
    .odd_cycle(tick[0]),
    .write_enable(write_enable),
    .write_data(write_data),
    .half_slot0(half_slot0),
    .half_slot4(half_slot4),
    .half_slot5(half_slot5),
    .half_slot13(half_slot13),
    .half_slot14(half_slot14),
    .half_slot15(half_slot15)
  );

  // Factor column of the coming step. Its halves swap places every cycle,
  // with the upper half in factor half 0 in odd cycles from tick 3 on, so only
  // half 1 needs a load path. Both halves are taken from half slot 0 at ticks
  // 1 and 2. Half 1 holds the complement, as in the store.
  always_ff @(posedge clk) begin
    factor_half[0] <= ~factor_half[1];
    if (solving && window != 4'd0 && (tick == 5'd1 || tick == 5'd2)) begin
      factor_half[1] <= ~half_slot0;
    end else begin
      factor_half[1] <= ~factor_half[0];
    end
  end

  // Pivot search and reciprocal, from column slot 7 in an even cycle
  furlong_matrix_pivot u_pivot (
    .clk(clk),
    .column({half_slot14, half_slot13}),
    .eligible(~used),
    .rank({rank[7], rank[6], rank[5], rank[4], rank[3], rank[2], rank[1], rank[0]}),
    .pivot_row(pivot_row),
    .pivot_magnitude(pivot_magnitude),
    .pivot_negative(pivot_negative)
  );

  assign reciprocal_start = solving && window < 4'(LAST_WINDOW) && tick == 5'(RECIPROCAL_TICK);

  furlong_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .start(reciprocal_start),
    .magnitude(pivot_magnitude),
    .negative(pivot_negative),
    .exponent(reciprocal_exponent),
    .reciprocal(reciprocal_value)
  );

  always_ff @(posedge clk) begin
    if (solving && tick == 5'(WINDOW_CYCLES - 1)) begin
      quotient <= reciprocal_value;
      exponent <= reciprocal_exponent;
      pivot_current <= pivot_next;
    end
  end

  // Row swap as a rank exchange
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int i = 0; i < 8; i++) begin
        rank[i] <= 3'(i);
      end
      used <= '0;
    end else if (reciprocal_start) begin
      for (int i = 0; i < 8; i++) begin
        if (rank[i] == window[2:0]) begin
          rank[i] <= rank[pivot_row];
        end
      end
      rank[pivot_row] <= window[2:0];
      used[pivot_row] <= 1'b1;
      pivot_next <= pivot_row;
      pivot_history[window[2:0]] <= pivot_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      degenerate <= 1'b0;
    end else if (sample_valid) begin
      degenerate <= 1'b0;
    end else if (reciprocal_start && pivot_magnitude < 24'(DEGENERATE_THRESHOLD)) begin
      degenerate <= 1'b1;
    end
  end

  // Coefficients in logical order. The last column passes half slot 13 with
  // its upper half at the coefficient tick and its lower half one cycle later.
  // The row is picked by an AND-OR of decoded lanes, which maps to fewer
  // cells than a multiplexer tree here.
  always_ff @(posedge clk) begin
    word_t picked;
    for (int k = 0; k < 8; k++) begin
      picked = '0;
      for (int l = 0; l < 4; l++) begin
        picked = picked | (lane_word(half_slot13, 2'(l)) & {24{pivot_history[k][1:0] == 2'(l) && !degenerate}});
      end
      if (solving && window == 4'(LAST_WINDOW) && tick[4:1] == 4'(COEFFICIENT_TICK / 2) && tick[0] == pivot_history[k][2]) begin
        coefficient[k] <= picked;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coefficients[24*k +: 24] = coefficient[k];
    end
  end

  // Inlier test. Its products stay within 2^40 in magnitude, so bits 41:16
  // hold their floor over 2^16 exactly.
  furlong_inlier_counter u_inlier (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_threshold(sample_threshold),
    .degenerate(degenerate),
    .corr_valid(corr_valid),
    .corr_entry(corr_entry),
    .corr_last(corr_last),
    .coefficients(coefficients),
    .floor_x(products[16 +: 26]),
    .floor_y(products[64 +: 26]),
    .floor_image(products[112 +: 26]),
    .round_ups(round_ups[2:0]),
    .square(products[144 +: 48]),
    .load_multiplicand(inlier_load_multiplicand),
    .load_multiplier(inlier_load_multiplier),
    .multiplicands(inlier_multiplicands),
    .multipliers(inlier_multipliers),
    .inlier_count(inlier_count),
    .result_valid(result_valid)
  );

endmodule
