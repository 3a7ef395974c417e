009: management bus stages on the placed top
============================================

Run 007 placed the top with every failing ``clk_core`` endpoint on the
management bus. The east owners' read data came back to the west end in one
cycle, selected by the request's table field, so the worst path crossed the
die and came back. The request valid also loaded about 100 registers in the EQ
producer and the MSI-X unit from one flop.

The bus now passes three registers in each direction, cleared by the reset
copies of taps 1 to 3, and one more set in the east column. There each owner
has its own request valid, and the two owners' read data is muxed into a
register before it leaves. Only address bits 7:0 travel east, since the ring
node puts no larger address on the bus. An access takes six cycles more, and
the ports see no other change.

The first attempt still failed at -117.9 ps on 73 ``u_msix.request_*``
endpoints, all from ``mgmt_east_table[0]``, which also selected the EQ
producer's read data (64 loads) before it reached the MSI-X decode. In the
second attempt the MSI-X valid is decoded in the east column (target 9, table
0) and the unit gets its target and table as constants, so its launch starts
at a flop. Slow corner, committed functional SDC::

    All corners, setup: worst slack max -15.2
    All corners, hold: worst slack min -1.4
    All corners, tns: tns max -20.1
       -15.2  (port)  u_eq_producer  scan_in[33] -> u_eq_producer.base_word[13]$_DFF_P_/SI
       104.9  (level) u_eq_producer  mgmt_east_addr[6]$_DFF_P_/QN -> u_eq_producer.answered$_SDFF_PP0_/D
        -4.9  u_msix  (port)         u_msix.service_window[13]$_SDFFE_PP0P_/QN -> scan_out[34]

The two failing endpoints are scan ports of the top's own chains, which are
not stitched yet. No register-to-register path fails on any clock.
``scripts/utilization.tcl`` gave ``3_place die 108202 33249 22585 51.6 6.5``
on the die of 438.10 by 248.13 um (core 437.02 by 247.59 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Attempt 1
     - Attempt 2
   * - ``clk_core`` WNS, failing endpoints
     - -318.2 ps, 116
     - -117.9 ps, 85 (73 ``u_msix``, 12 ``u_eq_producer``)
     - -15.2 ps, 1 (``scan_in[33]``)
   * - ``clk_core`` worst register to register
     - -318.2 ps
     - -117.9 ps
     - +104.9 ps
   * - ``clk_dma`` WNS, failing endpoints
     - +32.7 ps, 0
     - -72.3 ps, 21 (``u_msix`` pick to ``msix_vector``)
     - -4.9 ps, 1 (``scan_out[34]``)
   * - TNS, all clocks
     - -9,156 ps
     - -8,082 ps
     - -20.1 ps
   * - Hold, before repair
     - -5.0 ps
     - -6.8 ps
     - -1.4 ps
   * - Top flops after synthesis
     - 8,919
     - 9,353
     - 9,353
   * - Die utilization at placement
     - 51.5%
     - not read
     - 51.6%

The ``clk_dma`` paths of attempt 1 lie inside ``u_msix``, moved with the east
column's placement and were clean again in attempt 2. The placer did not
spread the bus stages along the channel. The first request stage (64 write
data flops) landed at x = 79 to 411 um, mean 384 um, so one hop still spans
most of the channel. It meets timing because no hop carries logic or a wide
fanout. If the routed top needs more margin, the floorplan can hold each
stage in a region at its tap.

Both attempts ran ``make -o build/flow/eqm_slice/abstract/eqm_slice.lef
top-place`` (absolute path), because make would otherwise rebuild the slice
for a change to the top's RTL. The slice is the abstract of run 006.

Lint, ``tests/units/top_core/run.sh``, ``tests/units/top_io/run.sh`` and
``scripts/reset_sim.sh`` passed, and the top-level testbench (``signoff run
--only design,bench``) passed 15 of 15 runs on the second attempt, on a clean
copy of commit f66691c. Before that commit, ``reset_dma`` failed on attempt 1
with ``cq 1551: 520 open orders, beyond what the model follows`` (the model's
limit is 512). That bench commit removed the timer deadlines behind it.

Not run: the scan chain stitching, clock tree, global routing and hold repair.
The picture below is the top's current placement, drawn again since this run.

.. image:: eqm_top_placed.png
