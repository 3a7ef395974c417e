// Unit test of the synchronizer
`timescale 1ns/1ps
module tb_sync;

  localparam int WIDTH = 4;

  logic             clk = 1'b0;
  logic             clear = 1'b1;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [2];

  always #0.5 clk = ~clk;

  `include "result.svh"

  eqm_sync #(.WIDTH(WIDTH)) u_sync (
    .clk(clk),
    .clear(clear),
    .d(d),
    .q(q)
  );

  // q must show d from two edges back, and zero within two edges of a clear
  task automatic step(input logic clear_now, input logic [WIDTH-1:0] value);
    clear = clear_now;
    d = value;
    @(posedge clk);
    history[1] = clear_now ? '0 : history[0];
    history[0] = clear_now ? '0 : value;
    #0.1;
    check(64'(q), 64'(history[1]), "q");
    check(64'(u_sync.stage1), 64'(history[0]), "stage1");
    check(64'(u_sync.stage2), 64'(q), "stage2");
  endtask

  initial begin
    @(negedge clk);
    step(1'b1, '1);
    for (int cycle = 0; cycle < 200; cycle++)
      step(1'($urandom_range(0, 15) == 0), WIDTH'($urandom));

    report("eqm_sync");
  end

endmodule
