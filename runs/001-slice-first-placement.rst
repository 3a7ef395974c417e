001: first placement of the slice
=================================

This was the first run of the slice's real RTL (``EVQ_DEPTH`` 16) through
floorplan and placement, on a die of 110.16 by 116.37 um. It set the slice's
outline and fixed two faults of the placement gate.

The plan's outline of about 90 by 104 um cannot hold a flank column. A timer
bank (42.0 um) and two context banks (33.6 um each) stack to 109.2 um before
the 4.32 um gap that the ring pins need, so we kept the column and made the
core 114.21 um high (die 116.37 um). The width of 110.16 um gave 54.8% at the
start of placement (4,231 um2 of cells and 2,528 um2 of macros in 12,335 um2
of core), and the committed width became 108.0 um for 56%.

The gate's two findings were faults of the flow. ``global_connect`` skips
``dont_touch`` instances, which would have left the clock gate without a
supply, so the grid scripts lifted ``dont_touch`` around it (run 006 later
dropped it on the gates altogether). Repair buffers added during placement had
no supply either, so the gate now runs ``global_connect`` before its supply
checks::

    [WARNING ODB-0383] u_clock.u_gate.u_icg is marked do not touch and will be skipped in global connections
    [ERROR PSM-0069] Check connectivity failed on VDD
    Placement gate: 0 findings

Every failing path starts at an input port. ``evq_ready`` arrives 500 ps
after the clock and enables the event queue's 163-bit output register and head
pointer, and its buffer tree takes about 270 ps before the 31 ps setup of the
flops. From ``3_placed_timing.rpt`` (slow corner, ideal clocks, placement
parasitics)::

    All corners, setup: worst slack max -29.2
    All corners, tns: tns max -671.5
      -29.2  (slice top)   u_evq   evq_ready -> u_evq.head[0]$_SDFFE_PP0P_/D
       63.5  u_wheel       u_wheel u_wheel.bank_state[1][0]$_SDFFCE_PP0P_/QN -> u_wheel.u_timer_bank1.u_macro/wd_in[1]
    Failing endpoints on clk_core by unit: 52

The miss is 2.9% of the period, inside the 5% allowed at placement. It can go
either by registering ``evq_ready`` at the slice's input or by a smaller port
budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 001
   * - Die
     - about 90 by 104 um
     - 110.16 by 116.37 um
   * - Utilization at the start of placement
     - 56%
     - 54.8%
   * - Placement gate findings
     - 
     - supply faults, then 0
   * - Cells after synthesis (Yosys ``stat``)
     - 
     - 29,683
   * - Scan flops (four chains of 1,300)
     - 
     - 5,200
   * - Global placement overflow (RUDY)
     - 
     - 7.1
   * - Setup WNS, TNS (slow)
     - 
     - -29.2 ps, -671.5 ps
   * - Hold WNS (slow, ideal clocks)
     - 
     - -16.4 ps
   * - SLVT share of cells
     - 
     - 5.1%

Not run: clock tree, routing, hold repair and IR drop.
