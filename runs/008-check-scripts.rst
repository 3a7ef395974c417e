008: the flow's own checks on bad inputs
=========================================

Each of the three checks that the flow adds was run once on an input made bad
on purpose and once on the matching good input, so that a check that cannot
read its input, or misses a fault, is seen to fail. Among its items,
``scripts/check_floorplan.tcl`` holds each level's top routing layer and
supply pins to M6 for the slice and M7 for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on it
     - Result on the good input
   * - ``scripts/utilization.tcl``
     - ``EQM_SLICE_RESULTS=/nonexistent``
     - ``Error: utilization.tcl, 76 cannot read /nonexistent/2_floorplan.odb``, exit 1
     - the table of run 007, exit 0
   * - ``scripts/check_floorplan.tcl``
     - a copy of a placed slice with context bank 0 turned to ``R0``
     - ``FAIL macro pins face middle u_pipe.u_bank0.u_macro``, ``FAIL macros on flanks``, ``FAIL macro keep-outs slice 1247 cells inside``, exit 1
     - ``0 failed``, exit 0
   * - ``flow/scripts/flow_checks.tcl``
     - the slice's SDC with one more line, ``set_input_delay -clock clk_core 100 [get_ports cpl_valid_typo]``
     - ``[ERROR FLW-0740] SDC: [WARNING STA-0366] port 'cpl_valid_typo' not found.``, exit 1
     - ``Placement gate: 0 findings``, exit 0
   * - ``flow/scripts/flow_checks.tcl``
     - the slice's SDC without its ``scan_out`` delays
     - ``[ERROR FLW-0740] check_setup: Warning: There are 4 output ports missing set_output_delay.``, exit 1
     - ``Placement gate: 0 findings``, exit 0

The placement gate ran on a placed slice in a session of its own, with the
slow Liberty files, as the flow's hook does after detailed placement. The bank
was turned with ``setOrient`` on a copy of ``3_place.odb`` in ``/tmp``.

Not tried on a bad input: the gate's macro and supply findings, which no run
has raised since the fixes of run 001, and the layer items of the floorplan
check.
