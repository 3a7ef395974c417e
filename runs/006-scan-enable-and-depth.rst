006: scan enable, slew limit and the depth of 10
================================================

The placed reports of runs 005 and 003 showed ``scan_en`` unbuffered at both
levels::

    Pin                                       Limit    Slew      Slack
    u_pipe.event0_data[122]$_DFF_P_/SE        320.00   51672.64  -51352.64 (VIOLATED)
    scan_en                                   320.00   461511.22 -461191.22 (VIOLATED)

The functional SDC holds ``scan_en`` at 0, and repair leaves a constant net
alone, so one net drove every ``SE`` pin of the level. The same case analysis
would also have kept the shift paths out of hold repair. At the top a second
net showed what an input without a slew limit lets through. The ring node
drove slice 7's ``ring_out_ready`` over 430 um from one inverter, at 1.5 ns of
slew and -118 ps of slack, because the slice's Liberty pin carries no limit.

``scripts/flow_constraints.tcl`` now lifts the case analysis on ``scan_en`` in
the flow's own SDC, times it as an input on ``clk_core`` and applies the kit's
320 ps limit to every pin. Sign-off still reads the committed SDC of each
mode. The first run with a free ``scan_en`` stopped in global placement,
because the clock gates were ``dont_touch``::

    Load pin 'u_clock.u_gate.u_icg/SE' is dont_touch
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The gates are no longer ``dont_touch``, and ``ICG*`` in ``DONT_USE_CELLS``
still keeps repair from resizing or swapping them. The ring node is fenced
into the west end (run 007).

At the same time the RTL's ``EVQ_DEPTH`` default became 10 (run 004), which
took the slice from 29,642 to 23,693 cells. On the 108.0 um die this gave
49.3% and +9.2 ps of setup slack, so the width went to 95.47 um for 56%. The
one failing endpoint left is again ``evq_ready``::

    -4.4  (port)  u_evq  evq_ready -> u_evq.evq_free[5]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - ``EVQ_DEPTH``, cells after synthesis
     - 16, 29,642
     - 10, 23,693
   * - Die
     - 108.0 by 116.37 um
     - 95.47 by 116.37 um
   * - Utilization at the start of placement
     - 55.9%
     - 55.9%
   * - Setup WNS, TNS (slow)
     - -7.6 ps, -175.3 ps
     - -4.4 ps, -4.4 ps
   * - Failing endpoints
     - 48 (``u_evq``)
     - 1 (``u_evq``)
   * - Slew violations
     - every SE pin (5,202)
     - 0
   * - Worst hold (fast, ideal clocks)
     - -25.1 ps
     - -28.6 ps
   * - Global placement overflow (RUDY)
     - 5.1
     - 5.0
   * - Placed cell area
     - 4,154 um2
     - 3,392 um2
   * - SLVT share of cells
     - 4.6%
     - 6.1%

The floorplan check passed all 30 items (utilization 55.9%, chains of 1,056
flops each). Not run: clock tree, routing, hold repair and IR drop at
sign-off. The picture below is the slice's current placement, drawn again
since this run.

.. image:: eqm_slice_placed.png
