// Error count and verdict line of the unit benches

int errors = 0;

task automatic fail(input string text);
  errors++;
  $display("ERROR at %0.1f ns: %s", $realtime, text);
endtask

task automatic finish_bench();
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL (%0d errors)", errors);
  $finish;
endtask
