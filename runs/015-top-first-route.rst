015: the top's first route
==========================

This run took the top from synthesis towards GDS on the views of the routed
slice, with the changes of record 014 and two more in the clock tree. It was
the first pass through every stage at the top, meant to show every class of
violation rather than to pass.

The slice was rebuilt from its RTL on a new machine, and every stage's
database had the same checksum as before (``1_synth`` 518a558f, ``4_1_cts``
36caf160), so its GDS and views are those of record 012. Sign-off then failed
only its ``record`` item, because the narrower management bus (record 014)
slows the bench's setup over the ring and moved the workload window from
44,910 ns to 46,818 ns. Run again with ``--record``, it passes with setup
(+1.3 ps) and hold (+8.4 ps) unchanged and 27.55 mW of workload power::

    SIGNOFF PASS eqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At the top, the stock tree put the management bus stages in the port strips at
up to 607 ps against the slices' mean flop latency of 451 ps. The flow now
moves every ungated leaf of the top's tree that is more than 55 ps late onto
the nearest trunk stage behind a delay chain, and delays every leaf more than
15 ps early. The 43 moved leaves landed between 436.2 and 458.3 ps. The arm
queues' gated entries stay at 527 ps, because a clock gate drives them.
Repair then inserted 4,008 hold buffers (1,553 endpoints)::

    Trunk: mean arrival at the slice clock pins 247.2 ps
    clk_core_leaf_source: 43 of 530 leaves later than 506.2 ps
    clk_core_leaf_delay: round 0, 530 leaves from 426.9 to 527.4 ps, target 451.2 ps, 4 early

With the clock nets' spacing rule taken off first, global routing ended after
ten rounds in 5.5 minutes (with the rule it ran for over an hour, taking it off
a few nets at a time). Of the 19,290 tracks of overflow, the channel holds
7,175 horizontal, 6,054 of them at taps 1 to 3, and the slices' edges beside
them 9,182. The clock tree and the hold buffers added about 11,300 tracks to
the 7,970 of record 014's placed trial::

    Layer   Resource   Demand   Overflow
    M2       430100    161664      9158
    M6       425873     96024      6037
    Total   2863686    831177     19290

The global-route stage then stopped three times on the congestion that it had
been allowed to leave. The incremental reroute after the repair that follows
global routing ran for over 15 minutes without output, so that repair is
skipped at the top (``SKIP_INCREMENTAL_REPAIR``) and setup is left to the
ECO. The empty incremental start and end after power recovery stopped with
``GRT-0116``, so the hook leaves them out and the first route runs three
rounds rather than ten. Antenna repair found nothing but left the design
without its routes (``EST-0005``), and is skipped at the top
(``SKIP_ANTENNA_REPAIR``), since the platform has no diode cell. With three
rounds the route left 23,926 tracks of overflow (11,363 on M2, 6,274 on M6).

Clock figures from ``scripts/flat_timing.sh clocks`` on this run's
``4_cts.odb`` with placement parasitics, slow corner, are estimates. The taps
range from 254.6 to 270.5 ps::

    root to u_slice2 gate         270.5  220 to 280   met
    gate spread                    15.9  at most 20   met     u_slice6 to u_slice2
    clk_core insertion            527.6  at most 595  met     u_arm_dist.g_queue[1].u_queue.g_entry[1].value[22]$_DFF_P_/CLK
    clk_core skew, top             91.0  at most 80   missed  u_eq_producer.row0_producer[11]$_DFF_P_/CLK to u_arm_dist.g_queue[1]...

The delay chains hang on the trunk's east stage, so taps 2 to 5 now arrive
15.9 ps after taps 0, 1, 6 and 7. A gated leaf would need its gate's clock
input moved, and the slice's SRAM clocks a delay inside the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (records 013 and 014)
     - This run
   * - Hold buffers after the tree
     - 3,527
     - 4,008
   * - Global-route overflow, ten rounds
     - 7,970 (placed trial)
     - 19,290
   * - Tap spread, estimate
     - 1.0 ps
     - 15.9 ps
   * - ``clk_core`` insertion, estimate
     - 515.1 ps
     - 527.6 ps
   * - Skew within the top, block, estimate
     - 106.8 ps, 106.8 ps
     - 91.0 ps, 104.2 ps

Detailed routing (at most five iterations, eight threads) ended its first
iteration after 40.5 minutes, mostly shorts and end-of-line keep-outs from M2
to M7::

    [INFO DRT-0199]   Number of violations = 98850.

The session ended before the later iterations, so this pass has no routed
database, GDS, ECO or sign-off run, and its timing after routing was not read.
A clean route is not expected from four more iterations at this count, so the
next pass takes the overflow at the taps down first.
