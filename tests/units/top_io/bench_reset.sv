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

// Logic resets of clk_core and one other domain, and each pin synchronized
// into the other domain
module bench_domain_resets (
  input  logic clk_core,
  input  logic clk_other,
  input  logic rst_core_n,
  input  logic rst_other_n,
  output logic core_rst,
  output logic other_port_rst,
  output logic other_rst,
  output logic other_rst_in_core,
  output logic core_rst_in_other
);

  logic core_port_rst;

  bench_reset u_core_reset (.clk(clk_core), .rst_n(rst_core_n), .port_rst(core_port_rst), .rst(core_rst));
  bench_reset u_other_reset (.clk(clk_other), .rst_n(rst_other_n), .port_rst(other_port_rst), .rst(other_rst));
  bench_cross_reset u_other_in_core (.clk(clk_core), .rst_n(rst_other_n), .rst_in(other_rst_in_core));
  bench_cross_reset u_core_in_other (.clk(clk_other), .rst_n(rst_core_n), .rst_in(core_rst_in_other));

endmodule
