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
