// Clock gate for one gated domain, held open while the domain is in reset

module furlong_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Open during reset so that the synchronous reset reaches the flops behind the gate
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
