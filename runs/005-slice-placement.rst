005: slice placement on the committed floorplan
===============================================

This run built the slice from the committed files with ``make slice-place`` on
the 108.0 by 116.37 um die, and wrote the abstract that the top uses. It ran
twice from the same RTL and gave the same figures both times, so the flow
repeats with the seed fixed.

The narrower die raised utilization at the start of placement from 54.8% to
55.9% and shortened every failing path. The cause is still the one of run
001: ``evq_ready`` arrives 500 ps after the clock and enables the event
queue's 163-bit output register::

    All corners, setup: worst slack max -7.6
    All corners, hold: worst slack min -25.1
    All corners, tns: tns max -175.3
      -7.6  (slice top)  u_evq  evq_ready -> u_evq.evq_data[103]$_DFFE_PP_/D
      66.7  u_wheel  u_wheel  u_wheel.bank_state[1][0]$_SDFFCE_PP0P_/QN -> u_wheel.u_timer_bank1.u_macro/wd_in[44]
    Failing endpoints on clk_core by unit: 48
      u_evq  48

The hold figure is at the fast corner with ideal clocks, before any hold
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 005
   * - Die
     - 110.16 by 116.37 um
     - 108.0 by 116.37 um
   * - Utilization at the start of placement
     - 54.8%
     - 55.9%
   * - Setup WNS, TNS (slow)
     - -29.2 ps, -671.5 ps
     - -7.6 ps, -175.3 ps
   * - Failing endpoints
     - 52
     - 48
   * - Global placement overflow (RUDY)
     - 7.1
     - 5.1
   * - Placed cell area
     - 4,149 um2
     - 4,154 um2
   * - SLVT share of cells
     - 5.1%
     - 4.6%

``scripts/check_floorplan.tcl`` passed all 30 of its checks on this slice, and
``signoff run signoff/eqm_slice.toml --early`` on ``3_place.odb`` passed lock,
placement (taps), exceptions, constrained and sdc, ending ``SIGNOFF PARTIAL``.

Not run: clock tree, routing, hold repair and IR drop at sign-off. The picture
below is the slice's current placement, drawn again since this run.

.. image:: eqm_slice_placed.png
