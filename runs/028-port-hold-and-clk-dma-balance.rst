028: hold at the completion and reset ports, and clk_dma's gated branches
=========================================================================

Runs
----

- ``make slice-views`` at commit 54b896a (the slice from synthesis, 36
  minutes), then ``signoff run signoff/eqm_slice.toml --record -j 3``.
- ``make top-final`` at 54b896a. Its fill stage stopped (below), and the top was
  built again from the tree step at c12c072. Then ``signoff run
  signoff/eqm_top.toml --record -j 11``, ``signoff run signoff/eqm_top.toml
  --only slack --out build/signoff_slack`` once the stale pending row was gone,
  ``scripts/flat_timing.sh``, ``scripts/idle_power.sh``, ``scripts/scan_shift.sh
  top`` and ``scripts/utilization.tcl`` on sign-off's netlists and extraction,
  and ``make handoff`` and ``make handoff-check``.
- Probes of the tree step and of the routed top, on record 026's databases, in
  sessions of their own (``RUN_SCRIPT``).

Causes and fixes
----------------

Completion ports. The slice's fast view asked 43.4 ps of hold at
``cpl_valid`` on record 026's slice, and the top can add delay only on the
port net, which the long setup paths into the intake share. The slice's tree
step now repairs the completion inputs against a launch 70 ps before the
mean register (``EQM_SLICE_CPL_HOLD_MIN``); the SDC, which sign-off reads,
still says 25 ps. The repair put 126 hold buffers in the slice. Its fast view
now asks -6.7 ps at ``cpl_valid`` (setup 87.4 ps at FF).

Reset pins. The tree step launched them for shift hold from the slow corner's
virtual clock alone, which is late at FF. A probe of record 026's tree step
with a fast launch on each of the three clocks read -42.4 ps at
``u_reset.u_dma_in_core_sync.stage1`` and -27.3 ps at
``u_ring_in_core_sync.stage1`` (sign-off had read -25.8 ps). The launch is now
sign-off's shift register's fast arrival less 10 ps, on all three clocks.

clk_dma skew. The tree builder clocks a gate's pin as early as a register's.
On clk_dma that left the gated registers early, from a probe of record 026's
tree at SS::

   gated leaves (MSI-X, EQE output)   222.3 to 258.0 ps
   ungated leaves                     273.5 to 302.6 ps

Each clk_dma gate now gets a chain of delay buffers ahead of its clock pin up
to the ungated registers' mean (278.9 ps): 20 ``BUFx4f`` on seven gates.

MSI-X hold path. ``top_pre_fill.tcl`` now swaps cells near each hold endpoint
one threshold up after the setup swaps, guarded by the setup slack. On a probe
of record 026's routed top it took the path from -2.3 to +0.9 ps in the
ECO's own session.

The fill stage that stopped. With the reset launches written as input delays
with a reference pin on three clocks, the fill stage's session stopped when the
ECO read the functional SDC again over the written one::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   10# sta::dbNetwork::vertexId(sta::Pin const*) const
   12# sta::ArrivalVisitor::enqueueRefPinInputDelays(...)

Probes on that routed database showed the same stop with only the functional
SDC sourced, and after replacing the reset pins' delays. The reset launch
now has no reference pin: one value, 168.2 ps on this tree. At the slow corner
it lies about 90 ps early, which costs only the reset paths, bounded by 1 ns.
A probe wrote that SDC and read the functional SDC again over it without a stop.

The top (c12c072)
-----------------

Tree step: 201 endpoints below the 5 ps margin before repair, 32 of them
scan inputs, and 204 hold buffers. Global routing: no overflow; 58 drivers
sized up. Detailed routing: 12,693 violations after the first iteration and
none at the end. Ahead of fill, the setup swaps took the ECO's own setup from
-5.6 to +19.4 ps (8 swaps, then 15 for slew). Hold swaps: 38 endpoints
under 3 ps, 26 swaps, none undone, worst -17.0 to -15.0 ps on the ECO's
extraction. The rest were ``arm_data`` paths against the flow's shift launch,
which is 10 ps early, and register-to-pin links with no cell to swap.

Sign-off (``--record``): ``SIGNOFF FAIL eqm_top (not signed off): 27
passed; failed: slack; open: mutants``. Slack failed only on the stale pending
row ``eqm_top:slack``, which is removed; ``--only slack`` then passes, 36 of
36. Mutants: 23 of 30 again, the same seven survivors, "the design is too
large", so the ``tool:`` row stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 026, second top (6a56ec9)
     - This top (c12c072)
   * - Setup, sign-off, worst (SS, func)
     - +0.13 ps
     - +3.97 ps
   * - Hold, sign-off, func SS / TT / FF
     - met / met / -0.4 ps
     - +27.5 / +14.7 / +3.7 ps
   * - Hold, sign-off, shift SS / TT / FF
     - -4.5 / -17.7 / -25.8 ps
     - +9.8 / +4.6 / +1.9 ps
   * - Flat setup and hold (``flat_timing.sh``)
     - +0.1 ps, -0.4 ps
     - +4.0 ps, +3.7 ps (func FF); shift +7.9 ps (FF)
   * - clk_dma insertion and skew (flat, SS)
     - 312.6 ps, 84.9 ps
     - 310.3 ps, 50.0 ps
   * - clk_core insertion, skew across the block and within the top (flat, SS)
     - 444.5 ps, 49.1 ps, 40.6 ps
     - 448.0 ps, 53.0 ps, 44.6 ps
   * - Root to regional gates (flat, SS)
     - 239.7 to 246.3 ps
     - 239.2 to 245.9 ps
   * - IR drop VDD / VSS, power (sign-off)
     - 0.899% / 0.873%, 264.85 mW
     - 0.90% / 0.88%, 264.87 mW
   * - Cell area (sign-off)
     - 4,647.6 um2
     - 4,636.5 um2
   * - Slice: setup, hold (slice sign-off)
     - +12.3 ps, +9.5 ps
     - +13.7 ps, +12.3 ps

Excerpts of ``scripts/flat_timing.sh`` on sign-off's extraction (SS)::

   clk_dma insertion   310.3  at most 350  met  u_reset.u_core_in_dma_sync.stage1$_DFF_P_/CLK, 2672 sinks
   clk_dma skew         50.0  at most 80   met  u_eqe_fifo.u_fifo_ram0.u_macro/rclk to u_reset.u_core_in_dma_sync.stage1$_DFF_P_/CLK
   Slack  Regions  Start -> End (worst setup, func SS)
     4.0  top      u_eq_producer.step$_SDFFE_PP0P_/QN -> u_eq_producer.u_eq_base_ram.u_macro/addr_in[4]
   Slack  Regions  Start -> End (worst hold, func SS)
    27.5  top      u_msix.ring_wdata[44]$_DFFE_PP_/QN -> u_msix.slot_vector[0][2]$_DFFE_PP_/SI

Global route: ``Total 2873826 535243 18.62% 0 / 0 / 0`` (no overflow).

Own scripts: every flat-timing and clock figure met; ``scan_shift.sh top``
passed (5,414 shift cycles); ``idle_power.sh`` 11.90% (idle 9.617 mW,
workload 80.805 mW); ``utilization.tcl`` 49.1% of the die at the start of
placement and 7.9% SLVT in the routed die. Hand-off mean arrivals at SS / TT / FF:
clk_core 392.2 / 295.6 / 244.3 ps, clk_dma 264.0 / 196.6 / 160.9 ps,
clk_ring 280.4 / 210.6 / 172.8 ps.

``make handoff-check`` reads the hand-off copies in clean sessions: top setup
+4.0 ps at slow and hold +3.7 ps at fast in functional mode, as sign-off and
flat timing read; slice +13.7 and +13.4 ps.

Checks seen failing on bad inputs: FLW-0785 (the clk_dma balance run on the
slice, which has no clk_dma gate) and FLW-0786 (the reset launches, with
``get_ports`` wrapped in the probe to drop ``rst_ring_n``).

Die utilization. A top with no overhead at all would read 53.5% of its core:
each slice holds 5,234 um2 of cells and macros in a 9,778 um2 die, 56% of its
core inside a 1.08 um margin. So 56% of the die can't be reached while the
slices stand at 56% of their cores; the row stays open (R7) without a third
attempt.

``make signoff`` from a clean clone of 05a20e0, with this build folder linked
as ``build`` (``make -n`` listed no flow stage), at ``NUM_CORES=11``: the
hand-off, then ``scripts/signoff.sh``::

   slice            passed SIGNOFF PASS
   top              SIGNOFF OPEN
   scan_slice       passed
   scan_top         passed
   reset_sim        passed
   flat_timing      passed
   idle_power       passed
   utilization      passed

The top's line is ``SIGNOFF OPEN eqm_top (not signed off): 28 passed; open:
mutants``, so make exits 1. Two earlier tries of it found defects, both fixed:

- An ``EQM_*`` variable in the environment enters every stage's stamp. The
  first try set one for sign-off's thread count, and make restarted the slice's
  synthesis in this build folder. It was stopped, synthesis was run again
  (the same database, sha1 9301b3bb...), the dates were restored, and
  ``make -n`` lists nothing. Sign-off's threads now come from ``NUM_CORES``.
- Sign-off removes its parasitics folder when it ends, and flat timing and the
  idle power read it. ``scripts/signoff.sh`` now keeps a copy of each SPEF
  file. Its first copy of the slice's FF file was cut short (25.2 of 36.8 MB),
  taken while sign-off still wrote it. It now copies a file only after its size
  and date have held for one poll. That try was stopped before flat timing.

Not done: the ECO's own session read -7.0 ps of
functional hold at FF at an EQE FIFO write-data pin where sign-off reads +3.7 ps
worst; that difference was not traced.
