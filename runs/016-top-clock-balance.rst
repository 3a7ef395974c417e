016: the top's clock balance and second route
==============================================

Record 015's top took 4,008 hold buffers after its clock tree, and its global
route left 19,290 tracks of overflow after ten rounds. This run found where
the hold buffers came from, changed the top's clock tree, took the top to GDS
with the violations that routing left, and ran the top's first whole
sign-off. The slice is record 015's, unchanged.

Of record 015's hold buffers, 1,987 stood in the middle channel and 993 in the
east column's northern half, and 694 ended on a scan flop's ``SI``. The fast
corner's hold paths showed two causes. The tree builder clocks a gate's clock
pin as a sink of the register tree, so the gated registers come one gate and
one subtree late (527 ps against a target of 451 ps), and the flow had moved
only ungated leaves. And the ``BUFx4f_ASAP7_75t_R`` delay chains met the target
at the slow corner but ran ahead of the tree's SLVT buffers at the fast corner
(226.2 ps on a chain against 284.9 ps on the tree).

Every clock gate whose registers are more than 15 ps late, and every ungated
leaf net more than 20 ps late, now takes the clock from the trunk
(``rehome_groups`` in ``flow/scripts/clock_util.tcl``). Each feeding stage gets
one chain of ``BUFx4f_ASAP7_75t_SL`` delay buffers beside it, each group a tap
buffer of its own beside the chain and a head buffer at its registers, and the
emptied branches of the stock tree are removed. A first version, in which
groups had tap buffers in common, did not converge in twelve rounds
(``FLW-0743``), because moving a group changed the others' load. From the tree
step's log::

    Trunk: 38 late clock gates and 66 late leaf nets move onto the trunk, target 451.4 ps
    clk_core_source: round 7, 5 of 104 groups outside 451.4 +- 15.0 ps, 2 moved
    [INFO RSZ-0046] Found 1016 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2051 hold buffers.

Global routing (ten rounds, 5.8 minutes) left 14,680 tracks, 5,685 of them at
taps 1 to 3 and most of the rest on slice edges with no track at all. The nets
that cross a tap did not change (583 at 260 um against about 420 tracks).
With global-route parasitics, hold misses at the fast corner sit where a
group's tap buffer drives a long wire (18 groups have their head more than
100 um from their chain), the worst -170.2 ps at ``request_target[1]``, so
these groups need a source beside them. A separate trial build ran repeated
lines of ``BUFx16f_ASAP7_75t_SL`` to the port strips and the east column. It
was not taken into the flow in this run.

The route stage now ends after its second iteration
(``DETAILED_ROUTE_END_ITERATION = 1``), so the top reaches GDS with what is
left and sign-off counts it. The ECO's threshold swaps took the flow's setup
from -789.5 ps to -87.6 ps in 283 swaps. The GDS merge stopped until
``ADDITIONAL_GDS`` named the slice's GDS::

    [INFO DRT-0199]   Number of violations = 73185.
    [INFO DRT-0199]   Number of violations = 35590.
    [ERROR] LEF Cell 'eqm_slice' has no matching GDS/OAS cell

The flow's final report has setup -113.6 ps (TNS -1,294.7 ps) at the slow
corner and hold -151.2 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 015
     - This run
     - Trial with lines
   * - Hold buffers after the tree (endpoints)
     - 4,008 (1,553)
     - 2,051 (1,016)
     - 2,257 (1,103)
   * - Global-route overflow, ten rounds
     - 19,290
     - 14,680 (M6 3,883)
     - 13,266 (M6 2,532)
   * - Busiest cut at 260 um (nets)
     - 589
     - 583
     - not read
   * - Violations after detailed iterations 1, 2
     - 98,850, not reached
     - 73,185, 35,590
     - not routed

``scripts/flat_timing.sh`` on the routed top (the flow's ``6_final.spef``,
with the slice's sign-off netlist and SPEF) gave these figures, and again the
same to 0.1 ps on sign-off's own extraction. The wires are those of a route
with 35,590 violations, so they show classes of misses more than sizes::

    Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
    func   SS          -83.7       -156.1        5     -137.8      -2988.5       79
    func   FF          112.9          0.0        0     -157.1     -20984.3      896
    shift  SS         3779.9          0.0        0     -330.9     -76520.7      569
    root to u_slice0..7 gate      345.6 to 385.0  220 to 280   missed
    clk_core insertion            771.7  at most 595  missed  east_rdata[20]$_DFFE_PP_/CLK
    clk_core skew, block          303.9  at most 100  missed
    clk_core skew, u_slice0..7    80.6 to 81.0  at most 80  missed  (SRAM read clocks)
    clk_dma insertion             209.4  at most 350  met
    clk_dma skew                   23.4  at most 80   met

The taps spread over 39.4 ps. Against record 015's estimates (taps 254.6 to
270.5 ps, insertion 527.6 ps), the routed trunk is 90 to 115 ps slower, because
its wires and the stock tree's run through the congested channel. In shift mode
every clock port carries the scan clock, so ``u_eqe_fifo.rd_gray``
(``clk_dma``, 209 ps) into its ``clk_core`` synchronizer misses hold by 330.9
ps at a ``D`` pin that no scan flop samples while ``scan_en`` is high.

The project's own scripts on the routed top: ``SCAN SHIFT PASS: 4 chains,
6408 shift cycles`` (690 s), die 51.6% at the start of placement and SLVT
7.1% of the routed die's cells (6.6% of the slice's), and ``Idle to workload:
12.09% (limit 15%)`` (14.59 mW idle against 120.72 mW).

``signoff run signoff/eqm_top.toml -j 8 --record`` ran whole in 5,286 s, after
the configuration's ``[[allow]]`` entries (``eqe_addr[4:0]``,
``arm_data[15:13]``) and 238 crossing names (moved with the 16-bit beats of
record 014) were mended, and wrote 30 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL eqm_top (not signed off): 20 passed; failed: power, ir;
    open: mutants, routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - What it found
   * - slack
     - setup -32.6 ps (``u_ring_node.mgmt_addr[4]`` to ``request_addr[4]``)
       and -103.4 ps (``scan_out[33]``) at SS in func, hold -157.2 ps at FF in
       func (1,396 endpoints) and -331 ps at SS in shift, ``scan_out[35]``
       output hold in shift
   * - electrical
     - 100 pins over the 320 ps slew limit at SS, worst 642.4 ps, and
       ``scan_out[35]`` with no port buffer
   * - clocks
     - port registers spread 150.6 ps at SS against 50, 195 clock pins over
       60 ps at TT, worst 92.8 ps
   * - routing
     - 39 of 43 items fail
   * - lvs
     - 339 shorts, ``VDD`` to ``VSS`` among them
   * - drc (220 of 1,100 windows)
     - 20 of 23 items, for example 1,260 ``M4.S.2``, 996 ``M4.AUX.3``, 808
       ``M4.S.1``, 294 ``V6.S.1-2-3``, 286 ``V4.S.1-2-3``, 200 ``M5.S.2``, 148
       ``M6.S.2``
   * - mutants
     - 25 of 30 caught (83.3% against 85%)
   * - power, ir
     - ``[power]`` named no workload window, and ``ir`` cannot run without it

``runs/eqm_top_cts.png`` and ``runs/eqm_top_routed.png`` show this run's top
after its clock tree and routed, drawn by ``flow/scripts/layout_image.py``.

Left open (``signoff/pending``): the channel's crossing nets, which must
come down before detailed routing can converge, clock sources beside the
strips and the east column, the shift mode's crossing ``D`` pins and
``scan_out[35]``, and the SRAM read clocks' delay inside the slice.
