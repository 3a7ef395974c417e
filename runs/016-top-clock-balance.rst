016: the top's clock balance and second route
==============================================

Record 015's top took 4,008 hold buffers after its clock tree, and its global
route left 23,926 tracks of overflow after three rounds (19,290 after ten). This
run found where the hold buffers came from, changed the top's clock tree, and
took the top through global and detailed routing again. The slice is record
015's, unchanged.

Where the hold buffers were
---------------------------

Read from record 015's ``4_cts.odb``: 1,987 of the 4,008 hold buffers stood in
the middle channel, and 993 more in the east column's northern half. By the
pin that each chain of them ends on, 694 drove a scan flop's ``SI``, 314 a
flop's ``D`` and the rest gates in front of a ``D``. Two causes showed in the
fast-corner hold paths (``report_checks -path_delay min`` on that database,
placement parasitics):

* The tree builder clocks a clock gate's clock pin as a sink of the register
  tree, at the registers' latency, so the registers behind a gate come one gate
  and one subtree later. The event collection's and the arm queues' gated
  entries arrived at 527 ps at the slow corner against a target of 451 ps (the
  slices' mean flop latency), and the flow moved only ungated leaves.
* The delay chains of ``BUFx4f_ASAP7_75t_R`` that carried the late ungated
  leaves met the target at the slow corner but ran ahead of the tree's SLVT
  buffers at the fast corner: ``u_collect.bus_data[3]`` on such a chain was
  clocked at 226.2 ps there, and ``u_arm_dist.bus_entry[36]`` on the tree at
  284.9 ps.

Changes
-------

* Every clock gate of the top whose registers are more than the tolerance
  (15 ps) late, and every ungated leaf net more than 20 ps late (55 ps
  before), takes the clock from the trunk (``rehome_groups`` in
  ``flow/scripts/clock_util.tcl``). Each trunk stage or tap that feeds such
  groups gets one chain of delay buffers beside it; each group has a tap
  buffer of its own beside the chain, which drives a head buffer at the
  group's registers, and takes the clock from the stage that brings the
  group's registers nearest to the target. The emptied branches of the stock
  tree are removed. A first version moved every group one stage a round on
  shared tap buffers and did not converge in twelve rounds (``FLW-0743``):
  moving a group changed the load, and so the delay, of the others on its tap.
* The delay buffers of the top's tree are ``BUFx4f_ASAP7_75t_SL``, the tree's
  own threshold voltage.
* The stock tree builds the top's registers' tree from ``BUFx12f``, ``BUFx8``
  and ``BUFx6f`` with up to 30 registers a leaf (record 015's tree of
  ``BUFx24`` at about ten a leaf took 331.6 um2, 8.5% of the cell area in the
  channel).

From the tree step's log (slow corner, placement parasitics)::

    Trunk: mean arrival at the slice clock pins 247.4 ps
    Trunk: 38 late clock gates and 66 late leaf nets move onto the trunk, target 451.4 ps
    clk_core_source: 104 groups on 10 sources, 67 old clock buffers removed
    clk_core_source: round 7, 5 of 104 groups outside 451.4 +- 15.0 ps, 2 moved
    clk_core_leaf_delay: round 2, 496 leaves from 436.5 to 482.1 ps, target 451.4 ps, 0 early
    clk_core_branch: 453.0 ps, target 451.4 ps
    [INFO RSZ-0046] Found 1016 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2051 hold buffers.

The top's register clock pins, read with one corner loaded from a trial
database of the same step (before timing repair):

.. list-table::
   :header-rows: 1

   * - Corner
     - Record 015
     - This run
   * - Slow, min / 5th percentile / mean / 95th / max (ps)
     - not read
     - 431.7 / 441.4 / 453.0 / 467.4 / 482.4
   * - Fast, min / 5th percentile / mean / 95th / max (ps)
     - 234.3 / 260.2 / 306.1 / 332.6 / 338.8
     - 260.8 / 271.3 / 279.3 / 292.5 / 307.0

The latest pins at both corners are the east column's SRAM clocks
(``u_eq_producer``), which the flow does not move. Of the 2,051 hold buffers,
about 1,100 stand in the channel (1,987 before) and 703 still end on a scan
flop's ``SI``: the chains run by location through registers of different
leaves, whose arrivals still differ by up to about 30 ps at the fast corner.

Global route
------------

Ten rounds, clock nets on M5 to M7, ``-allow_congestion``, 5.8 minutes::

    Layer   Resource   Demand   Overflow
    M2       429938    155205      7295
    M3       593260    236116       707
    M4       509473    169291      2293
    M5       510279    124495       488
    M6       425873     90797      3883
    M7       394701     24940        14
    Total   2863524    800844     14680

against 19,290 for record 015's ten rounds. Read by region from
``congestion.rpt``: 6,080 tracks of horizontal overflow in the channel, of
which 5,685 lie at taps 1 to 3 (x = 140 to 180, 240 to 280 and 340 to 380 um),
and 7,734 on edges over the slices (6,537 horizontal). Of those, 94% lie within
20 um of a slice's edge and 95% on edges where the slices leave no track at
all (capacity 0): routes that the channel had no room for. Nets whose pins lie on both sides of a cut
through the channel (``4_cts.odb``): 530 at x = 160 um, 583 at 260 um and
552 at 365 um (589 at 260 um in record 015), against about 420 horizontal
tracks. At 260 um, 176 are long-wire buffers' nets (mostly the event bus),
137 are the slices' output nets and 167 run between unnamed gates. The hold
buffers were most of what fell; the nets that cross the taps did not change.

Timing at global route
----------------------

With global-route parasitics, the flow's report has hold misses at the fast
corner where a group's tap buffer drives a long wire: 18 groups have their
head more than 100 um from their chain, the management bus stages in the port
strips (about 150 um, over a slice on M7) and the EQ producer's gates in the
east column (about 100 um from tap 3). ``request_target[1]`` was clocked at
516.6 ps at the fast corner behind a wire with a 410 ps slew, and
``request_target[0]``, fed from the west feed stage, at 284.8 ps: its scan
path missed hold by 170.2 ps. The placement estimate had both within the
tolerance. No cell can stand over a slice to repeat such a wire, so these
groups need a source beside them: a feed along the strip, and one in the east
column.

A trial: lines to the strips and the east column
------------------------------------------------

In a separate build, the tree step also ran two repeated lines of
``BUFx16f_ASAP7_75t_SL``, one repeater every 50 um: from the root up and down
the west end and along each port strip, and from the trunk's east stage along
the channel into the east column and up and down it. Their repeaters were
sources for the late groups beside them. A first layout of the lines, which
also ran the strip lines down the east column, reached the column at up to
600 ps and left 23 groups late; the layout above left 4. Against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - With the lines
   * - Longest tap buffer to head wire (Manhattan)
     - 155.0 um
     - 40.7 um
   * - Mean arrival at the slice clock pins, slow corner
     - 247.4 ps
     - 258.2 ps
   * - Top's leaves after padding, slow corner
     - 436.5 to 482.1 ps
     - 447.3 to 485.5 ps
   * - Hold buffers after the tree
     - 2,051 (1,016 endpoints)
     - 2,257 (1,103 endpoints)
   * - Global-route overflow, ten rounds
     - 14,680 (M6 3,883)
     - 13,266 (M6 2,532)
   * - Worst hold in the flow's report after global routing, fast corner
     - -170.2 ps (``request_target[1]``, a management stage in the strip)
     - -80.9 ps (an arm queue entry behind the stock tree)

The lines end the long clock wires to the strips and the east column, but
with global-route parasitics the stock tree's own wires still slow down in the
congested channel: ``clkbuf_1_0_1_clk_core`` drove 55.4 fF with a 137.9 ps
slew at the fast corner. The lines were not taken into the flow in this
session; they wait for the channel's overflow to come down, since every
estimate of the tree's balance before routing rests on wires that the
congested route then lengthens.

Detailed route
--------------

The route stage first ran with at most five iterations (eight threads). Its
first iteration ended after 37.5 minutes::

    [INFO DRT-0199]   Number of violations = 73185.

mostly shorts and end-of-line keep-outs on M2 to M7, against 98,850 in record
015, and the second had 60,238 left at 40% after 16 more minutes. With the
sign-off run still to do, it was stopped there, and the route stage now ends
after its second iteration (``DETAILED_ROUTE_END_ITERATION = 1``; the router
counts iterations from 0, so the setting of 5 had meant six): the top reaches
GDS with the violations that are left, and sign-off counts them.

The run that reached GDS ended its second iteration after another 38.6
minutes::

    [INFO DRT-0199]   Number of violations = 35590.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    715      0    600      0    164      0   1470      0
    EOL                  0    886      0    384      0    632      0    134      0    104      0      7
    Metal Spacing        6    612      0    862      0    752      0    157      0    208      0     78
    Recheck              9    536      0    310      0     40      0     17      0     22      0      5
    Short                0   3564    125    798     24   3044     23    146      9   2723    735   1185
    eolKeepOut           0   3393      0   1360      0   3956      0    589      0   2954      0   2217

The ECO's threshold swaps (``flow/scripts/eco.tcl``, on the flow's own
extraction of these wires) took the flow's setup from -789.5 ps to -87.6 ps
in 283 swaps, most of the early rounds on the scan enable's buffer chain,
which the flow's SDC leaves free; hold stayed at -151.2 ps. The GDS merge
then stopped: the top's configuration did not name the slice's GDS, so the
merge found no layout for ``eqm_slice`` (``[ERROR] LEF Cell 'eqm_slice' has
no matching GDS/OAS cell``). ``ADDITIONAL_GDS`` now names it, and the merge
passed. ``runs/eqm_top_routed.png`` shows the routed top, drawn by
``flow/scripts/layout_image.py`` from ``6_final.odb`` (fill in the top level's
colour).

The flow's final report (``6_finish.rpt``): setup -113.6 ps (TNS -1,294.7 ps)
at the slow corner, on ``answer_data[32]`` to ``scan_out[33]``, and hold
-151.2 ps at the fast corner, on ``u_eq_producer.base_word[53]`` to
``u_eq_producer.sweep_row[5]`` (scan input). Design area 97,912 um2 with fill.

Flat timing and clock figures on the routed top
-----------------------------------------------

``scripts/flat_timing.sh`` ran on the top's ``6_final.v`` with the flow's
``6_final.spef`` (one extraction, read at both corners) and the routed
slice's sign-off netlist and SPEF. The top's wires are those of a route with
35,590 violations, so these figures show the classes of misses rather than
their final size::

    Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
    func   SS          -83.7       -156.1        5     -137.8      -2988.5       79
    func   FF          112.9          0.0        0     -157.1     -20984.3      896
    shift  SS         3779.9          0.0        0     -330.9     -76520.7      569
    shift  FF         4064.9          0.0        0     -249.3     -65071.4      715

* Setup misses at the slow corner are on the management bus's stages in the
  port strips and its scan output.
* Hold misses in func are on scan inputs in the east column (``east_rdata``,
  ``u_eq_producer``), where the latest clock pins now are
  (``east_rdata[20]`` at 771.7 ps at the slow corner), and at the slices'
  inner-edge inputs
  (``u_ring_node.to_slice_valid`` to ``u_slice0/u_ring.ring_wake``, -41.6 ps
  at the fast corner).
* In shift mode every clock port carries the scan clock, so paths between the
  functional domains are timed as one clock: ``u_eqe_fifo.rd_gray`` (on the
  ``clk_dma`` tree, whose insertion is 209.4 ps) into its ``clk_core``
  synchronizer
  misses hold by 330.9 ps at the slow corner. These are ``D`` pins, which the
  scan flop does not take while ``scan_en`` is high; the shift SDC does not
  say so yet.

Clock figures at the slow corner, from the same run::

    root to u_slice0..7 gate      345.6 to 385.0  220 to 280   missed
    clk_core insertion            771.7  at most 595  missed  east_rdata[20]$_DFFE_PP_/CLK
    clk_core skew, block          303.9  at most 100  missed
    clk_core skew, u_slice0..7    80.6 to 81.0  at most 80  missed  (SRAM read clocks)
    clk_core skew, top            303.9  at most 80   missed
    clk_dma insertion             209.4  at most 350  met
    clk_dma skew                   23.4  at most 80   met

Against the estimate on placement parasitics (record 015: taps 254.6 to
270.5 ps, insertion 527.6 ps), the routed trunk is 90 to 115 ps slower: its
wires and those of the stock tree run through the congested channel.

Other own checks on the routed top
----------------------------------

* ``scripts/scan_shift.sh top`` on ``6_final.odb``: ``SCAN SHIFT PASS: 4
  chains, 6408 shift cycles`` (690 s of simulation).
* ``scripts/utilization.tcl``: die 51.6% at the start of placement, SLVT 7.1%
  of the routed die's cells (6.6% of the slice's).
* ``scripts/idle_power.sh`` with the top's ``6_final.v`` and the flow's
  ``6_final.spef``: standard cells 14.59 mW idle against 120.72 mW under the
  workload, ``Idle to workload: 12.09% (limit 15%)``, ``IDLE POWER PASS``
  (13.70% in record 013, estimated before routing).

Sign-off of the routed top
--------------------------

``signoff run signoff/eqm_top.toml -j 8 --record`` ran on this top. Its
checks as they finished (seconds from the start):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, equiv, placement, grid, bench, coverage, parasitics, corners, gatesim, macros
     - pass
     - ``gatesim`` 20 of 20 items on the routed netlists (1,456 s)
   * - structure
     - fail, mended
     - ``eqe_addr[4:0]`` constant and ``arm_data[15:13]`` unread, both as the
       specification has them; the configuration had no ``[[allow]]`` entries
       for them. With the entries, ``--only structure`` passes.
   * - crossings
     - fail, mended
     - 238 crossings matched no entry: the management bus's registers moved
       into the ring node and the MSI-X unit with the 16-bit beats (record
       014), and the entries still named the old top-level registers. With
       the names mended, ``--only crossings`` passes.
   * - electrical
     - fail
     - 100 pins over the 320 ps slew limit at SS, worst 642.4 ps on long
       wires of the unfinished route; ``scan_out[35]`` meets its last flop
       with no port buffer, since the chains are stitched after the ports are
       buffered
   * - slack
     - fail
     - setup -32.6 ps (``u_ring_node.mgmt_addr[4]`` to ``request_addr[4]``)
       and -103.4 ps (``scan_out[33]``) at SS in func; hold -157.2 ps at FF in
       func (1,396 endpoints), -331 ps at SS in shift (the functional
       crossings' ``D`` pins), and ``scan_out[35]`` output hold in shift,
       whose chain ends on ``u_ring_node.u_acknowledge_sync.q``
   * - lvs
     - fail
     - 339 shorts, ``VDD`` to ``VSS`` among them
   * - routing
     - fail
     - 39 of 43 items: cut shorts and cut spacing on V2 to V6, corner
       spacing, and the rest of the router's violations
   * - rtl, exceptions, constrained, sdc
     - pass
     -
   * - clocks
     - fail
     - the ``clk_core`` port registers (the management bus stages in the
       strips) spread 150.6 ps at SS against 50; 195 clock pins over the
       60 ps clock slew at TT, worst 92.8 ps

The run had not finished its ``mutants``, ``power``, ``ir``, ``drc``,
``levels``, ``goals`` and ``record`` checks when the session had to land, so it
was stopped: it is not a whole run, it wrote nothing to ``runs/signoff.csv``,
and its verdict is not known. Every check that failed stands in
``signoff/pending`` with its figure, apart from the two that the configuration
mends.

The whole sign-off run
----------------------

In the next session, ``signoff run signoff/eqm_top.toml -j 8 --record`` ran
whole on the same routed top (with the mended ``[[allow]]`` and crossing
entries) in 5,286 s, and wrote its 30 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL eqm_top (not signed off): 20 passed; failed: power, ir;
    open: mutants, routing, drc, lvs, slack, clocks, electrical

* Passed: lock, design, size, structure, equiv, placement, crossings,
  parasitics, corners, grid, coverage, bench, gatesim, macros, exceptions,
  constrained, sdc, rtl, levels, goals.
* ``power`` failed on the configuration: the workload test sets up its
  queues over the ring with ``clk_ring`` at 1.1 ns and streams at the
  specified periods between its ``workload_start_ns`` and
  ``workload_end_ns`` figures, and ``[power]`` did not name that window.
  ``ir`` could not run without the workload's power. ``[power]`` now names the
  window.
* ``drc`` (on 220 of the die's 1,100 windows): 20 of 23 items fail, all in the
  top's own wires at the taps and the strips, for example 1,260
  ``M4.S.2`` (horizontal spacing), 996 ``M4.AUX.3`` (bends), 808 ``M4.S.1``,
  294 ``V6.S.1-2-3``, 286 ``V4.S.1-2-3``, 200 ``M5.S.2`` and 148 ``M6.S.2``.
* ``mutants``: 25 of 30 caught (83.3% against 85%), the same five survivors
  as before; the ``control`` item passed.
* ``slack``, ``clocks``, ``electrical``, ``routing`` and ``lvs`` as in the
  table above.

``scripts/flat_timing.sh`` then ran on sign-off's netlists and extraction
(``build/signoff/eqm_top/parasitics/{corner}.spef`` and the slice's), in
place of the flow's: every slack and clock figure above came out the same to
0.1 ps (func SS setup -83.7 ps, hold -157.1 ps at FF in func and -330.9 ps at
SS in shift; taps 345.6 to 385.0 ps, insertion 771.7 ps, block skew 303.9 ps),
``FLAT TIMING FAIL: negative slack in 4 of the four flat sessions`` and
``CLOCK FIGURES FAIL: 20 clock figures missed at SS``.

What is left
------------

* The channel: the nets that cross a tap (583 at the busiest against about
  420 tracks) must come down before detailed routing can converge. The
  slice's inner pins, 163 event bits in 24 um of each slice's 95 um edge,
  spread the tap's receivers sideways; spreading them along the edge needs a
  slice rebuild.
* The clock: sources beside the strips and the east column (the trial above),
  and the stock tree's wires kept out of the channel's congestion.
* Shift mode: the functional crossings' ``D`` pins, timed because the scan
  clock drives every clock port, and the port buffer and output hold of
  ``scan_out[35]``.
* The whole sign-off run of the top, flat timing on sign-off's extraction, and
  the SRAM read clocks' delay inside the slice (within-slice skew 80.6 to
  81.0 ps against 80).
