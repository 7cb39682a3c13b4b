// Pixel bus of the top netlist: three cycles, bit-exact, through core and cfg resets

`timescale 1ns/1ps

module pixel_bus_tb;

  localparam int CYCLES = 600;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  // Beats that must pass, against about 75% of the cycles from the checker's valid pattern
  localparam int MIN_BEATS = CYCLES / 2;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.502 cfg_clk = ~cfg_clk;
  end

  logic         pixel_in_valid;
  logic [511:0] pixel_in_data;
  wire          pixel_out_valid;
  wire  [511:0] pixel_out_data;
  int pixel_errors;
  longint pixel_beats;
  logic [31:0] pixel_seed = 32'd1;

  furlong dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_first       (1'b0),
    .desc_last        (1'b0),
    .desc_empty       (1'b0),
    .desc_data        (288'd0),
    .homography_valid (),
    .homography_ready (1'b1),
    .homography_last  (),
    .homography_data  (),
    .reg_req          (1'b0),
    .reg_ack          (),
    .reg_write        (1'b0),
    .reg_addr         (12'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (),
    .pixel_in_valid   (pixel_in_valid),
    .pixel_in_data    (pixel_in_data),
    .pixel_out_valid  (pixel_out_valid),
    .pixel_out_data   (pixel_out_data),
    .scan_en          (1'b0),
    .scan_in          (68'd0),
    .scan_out         ()
  );

  // Random valid with gaps and random data, checked three edges later
  furlong_tb_pixel_check pixel_check (
    .clk       (core_clk),
    .seed      (pixel_seed),
    .in_valid  (pixel_in_valid),
    .in_data   (pixel_in_data),
    .out_valid (pixel_out_valid),
    .out_data  (pixel_out_data),
    .errors    (pixel_errors),
    .beats     (pixel_beats)
  );

  // Core resets during traffic: one of the minimum length, one longer
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  endtask

  longint beats_before;
  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      pixel_seed = seed;
    end
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    beats_before = pixel_beats;
    core_reset(CORE_RESET_CYCLES);
    repeat (100) @(posedge core_clk);
    core_reset(5 * CORE_RESET_CYCLES);
    repeat (6) @(posedge core_clk);
    $display("INFO  %0d beats checked from the first core reset in traffic to six cycles after the second",
             pixel_beats - beats_before);
    repeat (CYCLES - 260) @(posedge core_clk);

    $display("INFO  %0d beats in %0d cycles, %0d mismatches", pixel_beats, CYCLES, pixel_errors);
    if (pixel_errors == 0 && pixel_beats >= MIN_BEATS) begin
      $display("RESULT PASS %0d beats, each exactly three cycles", pixel_beats);
    end else if (pixel_errors == 0) begin
      $display("RESULT FAIL only %0d beats, %0d needed", pixel_beats, MIN_BEATS);
    end else begin
      $display("RESULT FAIL %0d cycles with pixel_out not equal to pixel_in three edges before", pixel_errors);
    end
    $finish;
  end

  // Configuration reset in the middle of traffic
  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
  end

endmodule
