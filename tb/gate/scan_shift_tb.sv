// Scan shift through every chain of the tile or top netlist (SCAN_TOP)

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 68;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 8192;
  // Bits compared at the shortest lag, beyond the chain's own length
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  furlong dut (
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .cfg_clk          (clk),
    .cfg_rst_n        (1'b1),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_first       (1'b0),
    .desc_last        (1'b0),
    .desc_empty       (1'b0),
    .desc_data        (288'd0),
    .homography_valid (),
    .homography_ready (1'b0),
    .homography_last  (),
    .homography_data  (),
    .reg_req          (1'b0),
    .reg_ack          (),
    .reg_write        (1'b0),
    .reg_addr         (12'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (),
    .pixel_in_valid   (1'b0),
    .pixel_in_data    (512'd0),
    .pixel_out_valid  (),
    .pixel_out_data   (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  furlong_tile dut (
    .core_clk          (clk),
    .core_rst_n        (1'b1),
    .tile_index        (4'd5),
    .stream_in_header  ('0),
    .stream_in_data    ('0),
    .stream_in_query   ('0),
    .stream_out_header (),
    .stream_out_data   (),
    .stream_out_query  (),
    .result_in_header  ('0),
    .result_in_data    ('0),
    .result_out_header (),
    .result_out_data   (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // Chain lengths and inversions counted in the netlist, one "chain length inversion" a line
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic read_expectations;
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      expected_length[i] = -1;
      expected_inversion[i] = 0;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_inversion[chain] = inversion;
      end
    end
    $fclose(file);
  endtask

  // Does scan_out follow scan_in by this many edges, with this inversion?
  function automatic bit follows(int chain, int lag, int inversion, int cycles);
    for (int t = lag; t < cycles; t++) begin
      if (seen[t][chain] !== (sent[t - lag][chain] ^ inversion[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int cycles;
  int failures;
  int seed;

  initial begin
    read_expectations();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    cycles = PATTERN;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] + PATTERN > cycles) begin
        cycles = expected_length[i] + PATTERN;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  a chain of %0d flops exceeds the bench's %0d", cycles - PATTERN, MAX_LENGTH);
      $finish;
    end

    // Shift: scan_out is sampled and scan_in changed at each falling edge.
    for (int t = 0; t < cycles; t++) begin
      #(HALF_PERIOD_NS) clk = 1'b0;
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = 1'($urandom());
      end
      sent[t] = scan_in;
      #(HALF_PERIOD_NS) clk = 1'b1;
    end

    // Judge each chain at its netlist length, and measure it when that fails
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] > 0 && follows(i, expected_length[i], expected_inversion[i], cycles)) begin
        $display("PASS  chain %0d: %0d flops, inversion %0d, %0d bits shifted through", i,
                 expected_length[i], expected_inversion[i], cycles - expected_length[i]);
      end else begin
        int found_lag;
        int found_inversion;
        string netlist;
        found_lag = -1;
        found_inversion = 0;
        for (int lag = 1; lag <= cycles - PATTERN && found_lag < 0; lag++) begin
          for (int inversion = 0; inversion < 2; inversion++) begin
            if (found_lag < 0 && follows(i, lag, inversion, cycles)) begin
              found_lag = lag;
              found_inversion = inversion;
            end
          end
        end
        failures++;
        if (expected_length[i] < 0) begin
          netlist = "broken in the netlist";
        end else begin
          netlist = $sformatf("netlist %0d flops, inversion %0d", expected_length[i], expected_inversion[i]);
        end
        if (found_lag < 0) begin
          $display("FAIL  chain %0d: %s; scan_out follows scan_in at no lag up to %0d", i, netlist, cycles - PATTERN);
        end else begin
          $display("FAIL  chain %0d: %s; scan_out follows scan_in after %0d edges, inversion %0d", i, netlist,
                   found_lag, found_inversion);
        end
      end
    end

    if (failures == 0) begin
      $display("RESULT PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("RESULT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
