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

  int checks = 0;
  int errors = 0;
  int passed_edges = 0;
  int blocked_edges = 0;

  always #0.5 clk = ~clk;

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
    checks++;
    if (captured !== captured_model || gated_count_seen !== gated_count_seen_model) begin
      errors++;
      if (errors <= 5)
        $display("MISMATCH at %0t: captured %0d, expected %0d; gated count seen %0d, expected %0d",
                 $time, captured, captured_model, gated_count_seen, gated_count_seen_model);
    end
  end

  always @(posedge clk) begin
    if (enable || test_enable)
      passed_edges++;
    else
      blocked_edges++;
  end

  // A gated pulse must start and end with a clk edge
  always @(gated_clk) begin
    checks++;
    if (gated_clk !== clk) begin
      errors++;
      $display("MISMATCH at %0t: gated_clk %b while clk is %b", $time, gated_clk, clk);
    end
  end

  initial begin
    repeat (2000) @(negedge clk);
    test_enable = 1'b1;
    repeat (200) @(negedge clk);
    test_enable = 1'b0;
    repeat (200) @(negedge clk);

    if (errors == 0 && passed_edges > 500 && blocked_edges > 500)
      $display("MODEL PASS eqm_clock_gate (%0d checks, %0d edges passed, %0d blocked)",
               checks, passed_edges, blocked_edges);
    else
      $fatal(1, "MODEL FAIL eqm_clock_gate (%0d of %0d checks failed, %0d edges passed, %0d blocked)",
             errors, checks, passed_edges, blocked_edges);
    $finish;
  end

endmodule
