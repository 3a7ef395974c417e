007: top placement on the final slice
=====================================

This run placed the top on the abstract of run 006 (95.47 by 116.37 um), with
``scan_en`` free in the flow's SDC and the ring node fenced into the west end.
It took four attempts.

Attempts
--------

1. An exclusive fence over the whole west end, on a die of 432.11 um: the global
   placer put 1,315 other cells (management bus registers and repair buffers)
   into the fence, and the detailed placer found no site for them::

       [INFO DPL-0034] Detailed placement failed on the following 1315 instances:
       [ERROR DPL-0036] Detailed placement failed.

2. The same fence made inclusive failed the same way, because the detailed
   placer keeps every non-member out of a region of either type.
3. A fence of 50 um around the ring ports passed that point, but the narrower
   die (the slice had shrunk by 12.5 um) left too little row area, and
   routability-driven placement inflated the cells by 19% and diverged::

       [INFO GPL-1012] Total routability artificial inflation: 1147.73 (+19.09%)
       [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

4. With the east column at 40.0 um (die 438.10 by 248.13 um, 13,544 um2 of
   rows) and ``GPL_ROUTABILITY_DRIVEN = 0`` the top placed, and the gate
   reported ``Placement gate: 0 findings``.

Results
-------

The ring node now sits between 1.5 and 5.7 um from the west edge, where it was
at 446 um on average in run 003. ``scripts/check_floorplan.tcl`` passed every
item on both levels, and ``scripts/utilization.tcl`` gave::

    stage        level    core_um2  cells_um2 macros_um2 util_pct slvt_pct
    2_floorplan  slice       10657       3433       2528     55.9     11.7
    2_floorplan  die        108202      33059      22585     51.4     11.3
    3_place      slice       10657       3392       2528     55.5      6.1
    3_place      die        108202      33095      22585     51.5      6.5

Timing, slow corner, read with the committed functional SDC::

    All corners, setup: worst slack max -318.2
    All corners, hold: worst slack min -5.0
    All corners, tns: tns max -9156.0
      -318.2  mgmt_east_table[0]$_DFF_P_/QN -> mgmt_west_rdata[15]$_DFF_P_/D
     Worst paths on clk_dma: 32.7 ps (u_msix to scan_out[34])
     Worst register-to-register path on clk_dma: 169.8 ps

Every failing ``clk_core`` endpoint (116) is on the management bus between the
west end and the east column:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst (ps)
     - Start -> end
   * - 16
     - -318.2
     - ``mgmt_east_table`` -> ``mgmt_west_rdata`` (read data back to the west end)
   * - 1
     - -233.9
     - ``mgmt_east_valid`` -> ``u_eq_producer.mgmt_done_eq``
   * - 16
     - -50.5
     - ``mgmt_east_valid`` -> EQ context bank address and enable
   * - 73
     - -56.1
     - ``mgmt_east_valid`` -> ``u_msix.request_*``
   * - 10
     - -11.1
     - ``mgmt_east_valid`` -> ``u_eq_producer.answered``, ``dropped``

The read return crosses about 400 um of channel in one ``clk_core`` cycle, and
``mgmt_east_valid`` loads about 100 registers in two units. Both need a change
in the RTL: a register stage on the return path and a copy of the valid for
each unit. ``clk_dma`` and ``clk_ring`` have no failing endpoint.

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
   * - Global placement overflow (routing, RUDY)
     - 1,141
     - not estimated (routability mode off)

In the flow's own SDC ``scan_en`` is an input on ``clk_core`` with no delay, and
its tree reaches the far SE pins 3.9 ns after the clock. Shift mode gives it 5
ns of a 10 ns ``scan_clk`` cycle, so it fits there, but repair after the clock
tree would chase it against a 1 ns cycle. Before the clock tree stage, the flow
should bound ``scan_en`` with a ``set_max_delay`` at the shift budget instead.

Not run: global routing of the middle channel, clock tree, hold repair, IR drop.

.. image:: eqm_top_placed.png
