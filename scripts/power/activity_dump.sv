// Value-change dump of one netlist scope from the window's start, stopping the run just after its end
`timescale 1ns/1ps
module eqm_power_dump;
  real   from_ns;
  real   to_ns;
  string file;

  // $dumpoff does nothing in this simulator and every traced signal is dumped,
  // so the run ends 1 ns after the window and the dump is cut to it afterwards.
  initial
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
        $fatal(1, "power_vcd needs power_from_ns and power_to_ns");
      if (to_ns <= from_ns)
        $fatal(1, "empty power window %0.1f to %0.1f ns", from_ns, to_ns);
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, `EQM_POWER_SCOPE);
      #(to_ns - from_ns + 1.0);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
endmodule
