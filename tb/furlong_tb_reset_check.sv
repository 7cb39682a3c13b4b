// Reset pin rules of one clock domain at the ports

module furlong_tb_reset_check #(
  parameter string NAME = "core"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic busy,
  output logic in_reset,
  output int   errors
);

  // Edges counted as the pin is sampled at each rising edge
  int low_edges = 0;
  int low_run = 0;
  int high_edges = 1000;

  // The domain is in reset from edge 3 after the pin falls until edge 2 after it rises.
  assign in_reset = rst_n ? (high_edges <= 1 && low_run >= 3) : (low_edges >= 2);

  initial errors = 0;

  always @(posedge clk) begin
    if (in_reset && busy) begin
      errors <= errors + 1;
      if (errors < 10) begin
        $display("ERROR %0.3f ns: %s domain in reset, but its port is not quiet", $realtime, NAME);
      end
    end

    if (!rst_n) begin
      low_edges <= low_edges + 1;
      low_run <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      if (high_edges < 1000) begin
        high_edges <= high_edges + 1;
      end
    end
  end

endmodule
