// Four-state reset of the top netlist (RESET_TOP) or of the tile netlist alone

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths, in edges of each pin's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  // Edges judged after each reset has ended
  localparam int CORE_CHECK_CYCLES = 200;
  localparam int CFG_CHECK_CYCLES = 40;
  // The pixel bus is driven known this many core edges after the core reset ends
  localparam int PIXEL_START = 20;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.502 cfg_clk = ~cfg_clk;
  end

  int errors = 0;

  task automatic judge(input string name, input logic value, input bit must_be_low, input string when);
    if ($isunknown(value) || (must_be_low && value !== 1'b0)) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL  %0.3f ns: %s is %b %s", $realtime, name, value, when);
      end
    end
  endtask

`ifdef RESET_TOP
  logic         pixel_in_valid = 1'bx;
  logic [511:0] pixel_in_data = 'x;
  wire          desc_ready;
  wire          homography_valid;
  wire          homography_last;
  wire          reg_ack;
  wire          pixel_out_valid;

  furlong dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .desc_valid       (1'b0),
    .desc_ready       (desc_ready),
    .desc_first       (1'b0),
    .desc_last        (1'b0),
    .desc_empty       (1'b0),
    .desc_data        (288'd0),
    .homography_valid (homography_valid),
    .homography_ready (1'b1),
    .homography_last  (homography_last),
    .homography_data  (),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (12'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (),
    .pixel_in_valid   (pixel_in_valid),
    .pixel_in_data    (pixel_in_data),
    .pixel_out_valid  (pixel_out_valid),
    .pixel_out_data   (),
    .scan_en          (1'b0),
    .scan_in          (68'd0),
    .scan_out         ()
  );

  // Edges of each clock since its pin fell and since it rose
  int core_edge = 0;
  int core_fall = -1;
  int core_rise = -1;
  int cfg_edge = 0;
  int cfg_fall = -1;
  int cfg_rise = -1;
  int pixel_known = -1;
  int first_known = -1;
  int first_pixel = -1;

  // Edges are counted from 1. The pins change just after an edge, and outputs
  // are judged as sampled at an edge. In reset only the ports' own rule holds
  // (desc_ready and homography_valid low), and every output must be known after it.
  always @(posedge core_clk) begin
    core_edge++;
    if (core_fall >= 0 && core_edge >= core_fall + 3) begin
      if (core_rise < 0 || core_edge < core_rise + 3) begin
        judge("desc_ready", desc_ready, 1'b1, "in core reset");
        judge("homography_valid", homography_valid, 1'b1, "in core reset");
      end else begin
        judge("desc_ready", desc_ready, 1'b0, "after core reset");
        judge("homography_valid", homography_valid, 1'b0, "after core reset");
        judge("homography_last", homography_last, 1'b0, "after core reset");
      end
    end
    if (first_known < 0 && !$isunknown({desc_ready, homography_valid, homography_last})) begin
      first_known = core_edge;
      $display("INFO  core control outputs known from core edge %0d", core_edge);
    end
    if (first_pixel < 0 && !$isunknown(pixel_out_valid)) begin
      first_pixel = core_edge;
      $display("INFO  pixel_out_valid known from core edge %0d, pixel_in_valid sampled known from edge %0d",
               core_edge, pixel_known);
    end
    if (pixel_known >= 0 && core_edge >= pixel_known + 3) begin
      judge("pixel_out_valid", pixel_out_valid, 1'b0, "three edges after pixel_in_valid was first sampled known");
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (cfg_fall >= 0 && cfg_edge >= cfg_fall + 3) begin
      judge("reg_ack", reg_ack, cfg_rise < 0 || cfg_edge < cfg_rise + 3, "in or after cfg reset");
    end
  end

  // Core reset
  initial begin
    repeat (4) @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    core_fall = core_edge;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_rise = core_edge;
    $display("INFO  core_rst_n low for %0d edges, from edge %0d", core_rise - core_fall, core_fall);

    // Pixel bus driven known, random from here on
    repeat (PIXEL_START) @(posedge core_clk);
    #0.1;
    pixel_known = core_edge + 1;
    forever begin
      pixel_in_valid = 1'($urandom());
      for (int word = 0; word < 16; word++) begin
        pixel_in_data[word*32 +: 32] = $urandom();
      end
      @(posedge core_clk);
      #0.1;
    end
  end

  // Configuration reset
  initial begin
    repeat (2) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b0;
    cfg_fall = cfg_edge;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    cfg_rise = cfg_edge;
    $display("INFO  cfg_rst_n low for %0d edges, from edge %0d", cfg_rise - cfg_fall, cfg_fall);
  end

  initial begin
    wait (core_rise >= 0 && cfg_rise >= 0);
    fork
      repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
      repeat (CFG_CHECK_CYCLES) @(posedge cfg_clk);
    join
    @(posedge core_clk);
    $display("INFO  judged to core edge %0d and cfg edge %0d", core_edge, cfg_edge);
    finish_run();
  end

`else
  localparam int TILE_CHECK_CYCLES = 200;

  wire [15:0] stream_out_header;
  wire [9:0]  result_out_header;

  furlong_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tile_index        (4'd5),
    .stream_in_header  ('0),
    .stream_in_data    ('0),
    .stream_in_query   ('0),
    .stream_out_header (stream_out_header),
    .stream_out_data   (),
    .stream_out_query  (),
    .result_in_header  ('0),
    .result_in_data    ('0),
    .result_out_header (result_out_header),
    .result_out_data   (),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
  );

  int core_edge = 0;
  int core_fall = -1;
  int core_rise = -1;

  // The tile's reset comes from the top's pipeline, which keeps the pin's length.
  int first_known = -1;

  always @(posedge core_clk) begin
    core_edge++;
    if (first_known < 0 && !$isunknown({stream_out_header, result_out_header})) begin
      first_known = core_edge;
      $display("INFO  headers known from core edge %0d", core_edge);
    end
    if (core_fall >= 0 && core_edge >= core_fall + 3) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        judge($sformatf("stream_out_header[%0d]", bit_index), stream_out_header[bit_index], 1'b0, "in or after reset");
      end
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        judge($sformatf("result_out_header[%0d]", bit_index), result_out_header[bit_index], 1'b0, "in or after reset");
      end
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    core_fall = core_edge;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_rise = core_edge;
    $display("INFO  core_rst_n low for %0d edges, from edge %0d", core_rise - core_fall, core_fall);
    repeat (TILE_CHECK_CYCLES) @(posedge core_clk);
    $display("INFO  judged to core edge %0d", core_edge);
    finish_run();
  end
`endif

  task automatic finish_run;
    if (errors == 0) begin
      $display("RESULT PASS every control output known after reset");
    end else begin
      $display("RESULT FAIL %0d unknown control output samples", errors);
    end
    $finish;
  endtask

endmodule
