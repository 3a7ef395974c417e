// Race test of the clock gate
`timescale 1ns/1ps
module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  logic [15:0] source = '0;
  logic [15:0] captured = '0;
  logic [15:0] captured_model = '0;
  logic [15:0] gated_count = '0;
  logic [15:0] gated_count_model = '0;
  logic [15:0] gated_count_seen = '0;
  logic [15:0] gated_count_seen_model = '0;
  logic [2:0]  hold_cycles = '0;

  int passed_edges = 0;
  int blocked_edges = 0;

  always #0.5 clk = ~clk;

  `include "result.svh"

  eqm_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Launch on clk
  always_ff @(posedge clk) begin
    source <= source + 16'd1;
    if (hold_cycles == 0) begin
      enable <= !enable;
      hold_cycles <= 3'($urandom_range(0, 4));
    end else begin
      hold_cycles <= hold_cycles - 3'd1;
    end
  end

  // Capture on the gated clock
  always_ff @(posedge gated_clk) begin
    captured <= source;
    gated_count <= gated_count + 16'd1;
  end

  // Back to clk
  always_ff @(posedge clk) begin
    gated_count_seen <= gated_count;
  end

  // Ideal gating, all on clk
  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      captured_model <= source;
      gated_count_model <= gated_count_model + 16'd1;
    end
    gated_count_seen_model <= gated_count_model;
  end

  always @(negedge clk) begin
    check(64'(captured), 64'(captured_model), "captured");
    check(64'(gated_count_seen), 64'(gated_count_seen_model), "gated count seen");
  end

  always @(posedge clk) begin
    if (enable || test_enable)
      passed_edges++;
    else
      blocked_edges++;
  end

  // A gated pulse must start and end with a clk edge
  always @(gated_clk)
    check(64'(gated_clk), 64'(clk), "gated_clk");

  initial begin
    phase = "enable";
    repeat (2000) @(negedge clk);
    phase = "test_enable";
    test_enable = 1'b1;
    repeat (200) @(negedge clk);
    phase = "enable after test_enable";
    test_enable = 1'b0;
    repeat (200) @(negedge clk);

    report("eqm_clock_gate", $sformatf(", %0d edges passed, %0d blocked", passed_edges, blocked_edges),
           passed_edges > 500 && blocked_edges > 500);
  end

endmodule
