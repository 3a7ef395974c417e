007: top placement on the final slice
=====================================

This run placed the top on the abstract of run 006 (95.47 by 116.37 um), with
``scan_en`` free in the flow's SDC and the ring node fenced into the west end.
It took four attempts.

An exclusive fence over the whole west end, on a die of 432.11 um, drew 1,315
other cells (management bus registers and repair buffers) into the fence, and
the detailed placer found no site for them. The same fence made inclusive
failed the same way, because the detailed placer keeps every non-member out
of a region of either type. A fence of 50 um round the ring ports passed that
point, but the narrower die (the slice had shrunk by 12.5 um) left too little
row area, and routability-driven placement inflated the cells by 19% and
diverged. With the east column at 40.0 um (die 438.10 by 248.13 um, 13,544
um2 of rows) and ``GPL_ROUTABILITY_DRIVEN = 0`` the top placed, and the gate
reported ``Placement gate: 0 findings``::

    [ERROR DPL-0036] Detailed placement failed.
    [INFO GPL-1012] Total routability artificial inflation: 1147.73 (+19.09%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The slices stand 2.16 um apart in each row, and the middle channel stays
9.99 um. The ring node now sits 1.5 to 5.7 um from the west edge (446 um on
average in run 003). ``scripts/check_floorplan.tcl`` passed every item on both
levels, and ``scripts/utilization.tcl`` gave::

    stage        level    core_um2  cells_um2 macros_um2 util_pct slvt_pct
    3_place      slice       10657       3392       2528     55.5      6.1
    3_place      die        108202      33095      22585     51.5      6.5

Every failing ``clk_core`` endpoint (116) is on the management bus between the
west end and the east column. The read data crosses about 400 um of channel
back to the west end in one cycle, and ``mgmt_east_valid`` loads about 100
registers in two units. Slow corner, committed functional SDC::

    All corners, setup: worst slack max -318.2
    All corners, tns: tns max -9156.0
      -318.2  mgmt_east_table[0]$_DFF_P_/QN -> mgmt_west_rdata[15]$_DFF_P_/D
     Worst register-to-register path on clk_dma: 169.8 ps

Both need an RTL change, a register stage on the return path and a copy of the
valid for each unit (run 009). ``clk_dma`` and ``clk_ring`` have no failing
endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 007
   * - Die
     - 490.86 by 248.13 um
     - 438.10 by 248.13 um
   * - Die utilization at the start of placement
     - 51.1%
     - 51.4%
   * - ``clk_core`` WNS, failing endpoints
     - -329.2 ps, 45 (core reset fan-out)
     - -318.2 ps, 116 (management bus)
   * - ``clk_dma`` WNS
     - -31.0 ps
     - +32.7 ps
   * - Worst hold (ideal clocks)
     - -0.9 ps
     - -5.0 ps
   * - Global placement overflow (RUDY)
     - 1,141
     - not estimated (routability mode off)

In the flow's SDC ``scan_en`` is an input on ``clk_core`` with no delay, and
its tree reaches the far ``SE`` pins 3.9 ns after the clock. Shift mode gives
it 5 ns of a 10 ns ``scan_clk`` cycle, so it fits there, but repair after the
clock tree would chase it against a 1 ns cycle. Before the clock tree stage
the flow should bound it with a ``set_max_delay`` at the shift budget.

Not run: global routing of the middle channel, clock tree, hold repair and IR
drop. The picture below is the top's current placement, drawn again since this
run.

.. image:: eqm_top_placed.png
