// Sequential ASAP7 cells for zero-delay gate-level simulation
//
// The kit's models change their outputs in the active region, so a flop behind
// a clock buffer or gate would sample data that other flops changed in the same
// time step. These models assign their state nonblocking, so every flop samples
// before any output moves. A clock that goes to X is a possible edge, after
// which a flop keeps its state only where the new data equals it. The flops
// hold their state in the cell itself, because a submodule or a generate block
// there slowed Icarus down several times on the flat top.

module asap7_latch_model #(
  parameter bit OPEN = 1'b1
) (
  output reg Q,
  input      D,
  input      CLK
);

  always @(CLK or D) begin
    if (CLK === OPEN) begin
      Q <= D;
    end else if (CLK !== !OPEN && D !== Q) begin
      Q <= 1'bx;
    end
  end

endmodule

// Latch open while CLK is low, so GCLK never glitches
module asap7_clock_gate_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  wire enable = ENA | SE;
  wire latched;

  asap7_latch_model #(.OPEN(1'b0)) latch (.Q(latched), .D(enable), .CLK(CLK));

  assign GCLK = CLK & latched;

endmodule

// Cells
module DFFHQNx1_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFHQx4_ASAP7_75t_L (output Q, input D, input CLK);
  reg state;
  wire data = D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign Q = state;
endmodule

module DFFLQNx1_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFLQNx2_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFLQNx3_ASAP7_75t_L (output QN, input D, input CLK);
  reg state;
  wire data = D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_L (output Q, input D, input CLK);
  reg state;
  wire data = D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign Q = state;
endmodule

module SDFHx1_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(posedge CLK) begin
    state <= (CLK === 1'b1) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFLx1_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFLx2_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFLx3_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module SDFLx4_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  reg state;
  wire data = SE ? SI : D;
  always @(negedge CLK) begin
    state <= (CLK === 1'b0) ? data : ((data === state) ? state : 1'bx);
  end
  assign QN = ~state;
endmodule

module DHLx1_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b1)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DHLx2_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b1)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DHLx3_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b1)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx1_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b0)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx2_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b0)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx3_ASAP7_75t_L (output Q, input D, input CLK);
  asap7_latch_model #(.OPEN(1'b0)) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// Reset wins over set
module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule
