// Reset synchronizers as the top provides them, for the unit benches
module bench_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic rst
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    port_rst <= stage1;
    rst <= port_rst;
  end

endmodule

module bench_cross_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_in
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    rst_in <= stage1;
  end

endmodule
