// Random pixel bus traffic and its three-cycle latency

module furlong_tb_pixel_check (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data,
  output int           errors,
  output longint       beats
);

  logic [512:0] history [3];
  logic [31:0] state = 0;
  int filled = 0;

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    errors = 0;
    beats = 0;
    for (int i = 0; i < 3; i++) begin
      history[i] = '0;
    end
  end

  always @(posedge clk) begin : drive_and_check
    logic [31:0] random;
    logic [511:0] data;

    // History holds the bus as sampled at the last three edges.
    if (filled >= 3) begin
      if ({out_valid, out_data} !== history[2]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("ERROR %0.3f ns: pixel_out valid %b data %h, expected valid %b data %h", $realtime,
                   out_valid, out_data[63:0], history[2][512], history[2][63:0]);
        end
      end else if (out_valid) begin
        beats <= beats + 1;
      end
    end else begin
      filled <= filled + 1;
    end
    history[0] <= {in_valid, in_data};
    history[1] <= history[0];
    history[2] <= history[1];

    // Next beat, random valid and data every cycle
    random = (state == 0) ? (seed ^ 32'h5EED_0001) : state;
    if (random == 0) begin
      random = 32'h1234_5678;
    end
    for (int word = 0; word < 16; word++) begin
      random = step(random);
      data[word*32 +: 32] = random;
    end
    random = step(random);
    state <= random;
    in_valid <= (random[7:0] < 8'd192);
    in_data <= data;
  end

endmodule
