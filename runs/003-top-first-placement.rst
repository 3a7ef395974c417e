003: first placement of the top
===============================

The top was placed on the abstract of the slice from run 001 (110.16 by 116.37
um). It took three attempts and set the widths of the middle channel and the
east column and the placer's mode.

With the plan's widths (middle channel 8.1 um, east column 27.0 um) and 1.08 um
row halos round every macro, the top had 9,074 um2 of rows for about 5,500 um2
of its own cells, 1,200 um2 of them event collection registers in the middle
channel. Global placement did not converge. We widened the middle channel to
9.99 um (inside the 10 um limit) and the east column to 34.0 um, and cut the
halo above and below macros to 0.54 um. The cells then spread, but the first
timing-driven repair added 4,342 cells and the wirelength ran away. With
``GPL_TIMING_DRIVEN = 0`` at the top the placer converged, and the gate
reported ``Placement gate: 0 findings``::

    [INFO GPL-0106] Timing-driven: worst slack -5e-09
          2060 |   0.9437 |  1.296419e+07 |   +1.60% |  2.01e+18 |
    [INFO GPL-0107] Timing-driven: repair_design delta area: 182.848 um^2 (+3.15%)
           450 |   0.7236 |  1.237739e+07 |  +14.43% |  1.25e-04 |
    [INFO FLW-0722] Chain scan_in[32] clk_core 2966 flops
    [INFO FLW-0722] Chain scan_in[35] clk_ring 151 flops

Of the 45 failing ``clk_core`` endpoints, 44 start at the reset register
``u_reset.core_rst``, which sits at the west end and resets registers along the
480 um channel and in the east column, and one at ``scan_in[33]``. Every
failing ``clk_dma`` endpoint (31) starts at ``msix_ack``, which arrives 500 ps
into the 1,250 ps cycle and fans out to the 256 window-running bits::

    -329.2  u_reset  u_arm_dist  u_reset.core_rst$_DFF_P_/QN -> u_arm_dist.g_queue[7].u_queue.read_index[1]$_SDFFE_PP0P_/D
     -31.0  (port)   u_msix      msix_ack -> u_msix.slot_free$_SDFF_PP1_/D
    Failing endpoints on clk_core by unit: 45

The ``clk_core`` miss is a third of the period and needs an RTL change, a
registered copy of the core reset at each tap and in the east column, as the
slices already have. The ``clk_dma`` miss is 2.5% of the period, and no
register-to-register path on ``clk_dma`` fails (the worst has 91.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 3
   * - Die
     - 483.84 by 246.24 um
     - 490.86 by 248.13 um
   * - Row area
     - 9,074 um2
     - 12,774 um2
   * - Global placement
     - no convergence after 2,060 iterations
     - converged, routing overflow estimate 1,141
   * - Die utilization at the start of placement
     - not reached
     - 51.1%
   * - Setup WNS, TNS (slow)
     - not reached
     - -329.2 ps, -4,432 ps
   * - Worst hold (ideal clocks)
     - not reached
     - -0.9 ps

Attempt 2 (channel 9.99 um, timing-driven) diverged at iteration 450 and gave
no figures. The overflow estimate of 1,141 is high and has to be read from a
global route of the middle channel before its width is final. Not run: clock
tree, routing and IR drop.
