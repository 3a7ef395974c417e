// Check counting and the result line of the unit benches

int    checks = 0;
int    errors = 0;
string phase = "start";

task automatic check(input logic [63:0] actual, input logic [63:0] want, input string what = "data");
  checks++;
  if (actual !== want) begin
    errors++;
    if (errors <= 5)
      $display("MISMATCH %s at %0t: %s %h, expected %h", phase, $time, what, actual, want);
  end
endtask

task automatic report(input string unit, input string detail = "", input bit enough = 1'b1);
  if (errors == 0 && enough)
    $display("MODEL PASS %s (%0d checks%s)", unit, checks, detail);
  else
    $fatal(1, "MODEL FAIL %s (%0d of %0d checks failed%s)", unit, errors, checks, detail);
  $finish;
endtask
