001: first placement of the slice
=================================

This was the first run of the slice's real RTL (``EVQ_DEPTH`` 16) through
floorplan and placement, on a die of 110.16 by 116.37 um. It decided the
slice's outline and two fixes in the placement gate.

Outline
-------

The plan's outline of about 90 by 104 um could not hold a flank column. A timer
bank (42.0 um) and two context banks (33.6 um each) take 109.2 um stacked, before
the 4.32 um gap that the ring pins need. We kept the column and made the core
114.21 um high (die 116.37 um). The first width, 110.16 um, gave 54.8% at the
start of placement (4,231 um2 of cells and 2,528 um2 of macros over a core of
12,335 um2), so the committed width became 108.0 um for 56%.

Placement gate
--------------

Two of the gate's findings were faults of the flow, not of the design:

- ``global_connect`` skips ``dont_touch`` instances
  (``[WARNING ODB-0383] u_clock.u_gate.u_icg is marked do not touch and will be
  skipped in global connections``), so the clock gate would have had no supply.
  The grid scripts lifted ``dont_touch`` from the clock gates around
  ``global_connect``. Run 006 later dropped ``dont_touch`` on the gates
  altogether.
- Buffers that repair adds during placement come without supply connections, so
  ``check_power_grid`` failed (``[ERROR PSM-0069] Check connectivity failed on
  VDD``, 3,559 findings). The gate runs ``global_connect`` before its supply
  checks. After both fixes it reported ``Placement gate: 0 findings``.

Timing
------

Slow corner, ideal clocks, placement parasitics, 5% derates and the SDC's
uncertainty, from ``3_placed_timing.rpt``::

    All corners, setup: worst slack max -29.2
    All corners, hold: worst slack min -16.4
    All corners, tns: tns max -671.5
      -29.2  (slice top)   u_evq   evq_ready -> u_evq.head[0]$_SDFFE_PP0P_/D
      -18.9  (slice top)   u_evq   evq_ready -> u_evq.evq_data[135]$_DFFE_PP_/D
    Worst register-to-register paths on clk_core (ps)
       63.5  u_wheel       u_wheel u_wheel.bank_state[1][0]$_SDFFCE_PP0P_/QN -> u_wheel.u_timer_bank1.u_macro/wd_in[1]
    Failing endpoints on clk_core by unit: 52
      u_evq   51
      u_ring   1

Every failing path starts at an input port. ``evq_ready`` arrives 500 ps after
the clock (the slice's port budget) and enables the 163-bit output register of
the event queue and its head pointer, so its net needs a buffer tree of about
270 ps before the 31 ps setup of the flops. The worst register-to-register path
has 63.5 ps to spare. The miss is 2.9% of the period, inside the 5% allowed at
placement. It can be removed in the RTL by registering ``evq_ready`` at the
slice's input, or in the budgets by giving ``evq_ready`` less than 500 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (Yosys ``stat``)
     - 29,683
   * - Scan flops (four chains of 1,300)
     - 5,200
   * - Utilization at the start of placement
     - 54.8%
   * - Global placement overflow (routing, RUDY)
     - 7.1
   * - Setup WNS, TNS (slow)
     - -29.2 ps, -671.5 ps
   * - SLVT share of cells
     - 5.1%

Not run: clock tree, routing, hold repair, IR drop.
