015: the top's first route
==========================

This run took the top from synthesis to GDS on the views of the routed slice
(record 012's database, rebuilt bit for bit in this session), with the changes
of record 014 and two more in the clock tree. It is the first pass through
every stage at the top, and it was meant to show every class of violation
rather than to pass.

Slice
-----

The slice was rebuilt from its RTL on a new machine, and every stage's
database had the same checksum as before (``1_synth`` 518a558f, ``4_1_cts``
36caf160), so its GDS and views are those of record 012. ``signoff run
signoff/eqm_slice.toml`` then failed only its ``record`` item: the bench's
workload window started at 46,818 ns against the recorded 44,910 ns, because
the narrower management bus (record 014) makes the bench's setup over the ring
slower. Run again with ``--record``, it passes::

    SIGNOFF PASS eqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+1.3 ps) and hold (+8.4 ps) are unchanged, and the workload power is
27.55 mW (27.93 mW in record 012), from the shifted window.

Clock tree
----------

The stock tree put the management bus stages in the port strips at up to
607 ps, against 451 ps for the slices' mean flop latency (the trunk's 247.2 ps
at the slice pins plus 204 ps inside the slice). The flow now moves every leaf
of the top's tree that is more than 55 ps late, and that no clock gate drives,
onto the nearest trunk stage behind a delay chain, and delays every leaf more
than 15 ps early. From the flow's log::

    Trunk: mean arrival at the slice clock pins 247.2 ps
    clk_core_leaf_source: 43 of 530 leaves later than 506.2 ps
    clk_core_leaf_source: round 6, 0 of 43 chains short of 451.2 ps
    clk_core_leaf_delay: round 0, 530 leaves from 426.9 to 527.4 ps, target 451.2 ps, 4 early
    clk_core_branch: 480.2 ps, target 451.2 ps

The 43 moved leaves landed between 436.2 and 458.3 ps. The latest leaves left
are the arm queues' gated entries at 527 ps, which the flow does not move
because a clock gate drives them. Repair then inserted 4,008 hold buffers
(1,553 endpoints).

Global route
------------

With the clock nets' spacing rule taken off first, global routing ended after
its ten rounds in 5.5 minutes (it ran for over an hour with the rule, taking
it off a few nets at a time)::

    Layer   Resource   Demand   Overflow
    M2       430100    161664      9158
    M3       593260    243325       816
    M4       509473    172432      2581
    M5       510279    130507       676
    M6       425873     96024      6037
    M7       394701     27225        22
    Total   2863686    831177     19290

Read by region from ``congestion.rpt`` (first 20,000 entries), the horizontal
overflow in the channel is 7,175 tracks, of which 6,054 are at taps 1 to 3
(x = 140 to 180, 240 to 280 and 340 to 380 um), and 9,182 more lie on the
slices' edges beside them. The clock tree and the hold buffers added about
11,300 tracks to the 7,970 of the placed trial in record 014.

Getting past global routing
---------------------------

The flow's global-route stage then stopped three times on the congestion
that it had been allowed to leave:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where it stopped
     - Change
   * - 1
     - The incremental reroute after the repair that follows global routing
       ran for over 15 minutes without a line of output, and was stopped.
     - That repair is skipped at the top (``SKIP_INCREMENTAL_REPAIR``); setup
       is left to the ECO's threshold swaps.
   * - 2
     - The incremental end after power recovery, which changes nothing here,
       stopped with ``GRT-0116`` (congestion), since only the first route has
       ``-allow_congestion``.
     - The hook leaves the empty incremental start and end out, and the
       first route runs three rounds rather than ten.
   * - 3
     - ``EST-0005`` (no global route to estimate from) after antenna repair,
       which found no violation but left the design without its routes.
     - Antenna repair is skipped at the top (``SKIP_ANTENNA_REPAIR``); the
       platform has no diode cell for it to insert.

With three rounds the route left 23,926 tracks of overflow (11,363 on M2 and
6,274 on M6).

Clock figures, estimated
------------------------

``scripts/flat_timing.sh clocks`` read the routed slice's sign-off netlist and
SPEF eight times and the top's netlist from this run's ``4_cts.odb`` with
placement parasitics (clock wires estimated on M6), at the slow corner with
the SDC's derates, late latencies::

    root to u_slice0 gate         255.3  220 to 280   met
    root to u_slice2 gate         270.5  220 to 280   met
    gate spread                    15.9  at most 20   met     u_slice6 to u_slice2
    clk_core insertion            527.6  at most 595  met     u_arm_dist.g_queue[1].u_queue.g_entry[1].value[22]$_DFF_P_/CLK
    clk_core skew, block          104.2  at most 100  missed  u_slice6/u_pipe.u_bank0.u_macro/rclk to u_arm_dist.g_queue[1]...
    clk_core skew, u_slice0        80.3  at most 80   missed  u_slice0/u_pipe.u_bank0.u_macro/rclk to u_slice0/u_ring.in_data[12]$_DFF_P_/CLK
    clk_core skew, top             91.0  at most 80   missed  u_eq_producer.row0_producer[11]$_DFF_P_/CLK to u_arm_dist.g_queue[1]...
    clk_dma insertion             223.8  at most 350  met
    clk_dma skew                   39.5  at most 80   met

Against record 013, the top's own skew fell from 106.8 to 91.0 ps and the
block's from 106.8 to 104.2 ps. The latest pins are now the arm queues' gated
entries, which the flow leaves on the stock tree, and the earliest are still
the slices' context-bank read clocks. The delay chains hang on the trunk's
east stage, so taps 2 to 5 now arrive 15.9 ps after taps 0, 1, 6 and 7
(1.0 ps in record 013), within the 20 ps allowed. A gated leaf would need its
gate's clock input moved rather than its registers, and the slice's SRAM
clocks a delay inside the slice, which needs the slice rebuilt.

``runs/eqm_top_cts.png`` shows the top after its clock tree, drawn by
``flow/scripts/layout_image.py`` from ``4_cts.odb``: the collect buffers
(purple) and arm queues (red) at the four taps of the channel, the ring node in
the west end and the east column's units beside the macros.

Detailed route, first iteration
-------------------------------

Detailed routing (at most five iterations, eight threads) finished its first
iteration after 40.5 minutes with 98,850 violations, mostly shorts and
end-of-line keep-outs on every layer from M2 to M7::

    [INFO DRT-0199]   Number of violations = 98850.
    Viol/Layer          M2     M3     M4     M5     M6     M7
    Short             6047   4267   5116   4037   8974   4975
    eolKeepOut        6808   3105   5982   3651   8010   4752
    Metal Spacing      993   1323   1058    253   1048    540
    Recheck           4425   3504   1649   1084    649    124

The session ended before the later iterations, so the top has no routed
database, GDS, ECO or sign-off run from this pass, and its timing after
routing was not read. With this count after the first iteration, a clean
route is not expected from four more, so the next pass has to take the
overflow at the taps down first.
