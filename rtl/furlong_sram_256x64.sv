// Wrapper of the fakeram_256x64 macro with its read capture register

module furlong_sram_256x64 (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // Valid in the cycle after the cycle after a read. Users take it only
  // then, so the register needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
