003: first placement of the top
===============================

The top was placed on the abstract of the slice from run 001 (110.16 by 116.37
um). It took three attempts, and it decided the widths of the middle channel
and the east column and the placer's mode.

Attempt 1: too little row area
------------------------------

With the plan's widths (middle channel 8.1 um, east column 27.0 um) and 1.08 um
row halos around every macro, the top had 9,074 um2 of rows. The top's own
cells need about 5,500 um2 after the scan swap, and the event collection
registers alone about 1,200 um2 of it in the middle channel. Global placement
did not converge::

    [INFO GPL-0106] Timing-driven: worst slack -5e-09
          2060 |   0.9437 |  1.296419e+07 |   +1.60% |  2.01e+18 |

Attempt 2: timing-driven placement diverged
-------------------------------------------

The middle channel went to 9.99 um (inside the 10 um limit), the east column
to 34.0 um, and the row halo above and below macros to 0.54 um. The placer then
spread the cells (overflow 0.60 at iteration 256), but its first timing-driven
repair added 4,342 cells and the wirelength ran away::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 182.848 um^2 (+3.15%)
           256 |   0.5999 |  3.769616e+05 |          |           |
           450 |   0.7236 |  1.237739e+07 |  +14.43% |  1.25e-04 |

Attempt 3: placed
-----------------

With ``GPL_TIMING_DRIVEN = 0`` at the top the placer converged and repair
after global placement buffered the long channel nets. The placement gate
reported ``Placement gate: 0 findings``. The chains were stitched as planned::

    [INFO FLW-0722] Chain scan_in[32] clk_core 2966 flops
    [INFO FLW-0722] Chain scan_in[33] clk_core 2966 flops
    [INFO FLW-0722] Chain scan_in[34] clk_dma 2663 flops
    [INFO FLW-0722] Chain scan_in[35] clk_ring 151 flops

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

Timing
------

Every failing ``clk_core`` endpoint (44) starts at the one reset register
``u_reset.core_rst``, which sits at the west end and resets registers all along
the 480 um channel and in the east column. Every failing ``clk_dma`` endpoint
(31) starts at the ``msix_ack`` port, which arrives 500 ps into the 1,250 ps
cycle and fans out to the 256 window-running bits. One ``clk_core`` path starts
at ``scan_in[33]``::

    -329.2  u_reset  u_arm_dist  u_reset.core_rst$_DFF_P_/QN -> u_arm_dist.g_queue[7].u_queue.read_index[1]$_SDFFE_PP0P_/D
    -205.7  u_reset  u_arb       u_reset.core_rst$_DFF_P_/QN -> u_arb.above_last[1]$_SDFFE_PP0P_/D
     -31.0  (port)   u_msix      msix_ack -> u_msix.slot_free$_SDFF_PP1_/D
    Failing endpoints on clk_core by unit: 45
      u_arm_dist 15, u_collect 8, u_ring_node 7, u_tick 7, u_arb 3, u_eq_producer 3, u_msix 2

The worst ``clk_core`` miss is a third of the period. It needs a change in the
RTL: a registered copy of the core reset at each tap and in the east column,
as the slices already get through their own register stage. The ``clk_dma``
miss is 2.5% of the period. No register-to-register path on ``clk_dma`` fails
(the worst has 91.2 ps).

The routing overflow that the placer estimates (1,141) is high. It has to be
read from a global route of the middle channel before the channel width is
final. Not run: clock tree, routing, IR drop.
