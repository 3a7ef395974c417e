019: the first top routed clean, and what its sign-off found
=============================================================

Runs
----

- Slice rebuilt from commit 537a10a at six threads, with its SRAM clock pins on
  leaves of their own (design review D), routed, finished and signed off whole
  (``signoff run signoff/eqm_slice.toml --record``).
- Record 018's second top (commit afbe7c0 with the west end at 10.8 um, against
  record 018's slice) routed in detail at eight threads, through the ECO and
  fill, and signed off whole from commit 6ba48e8's configuration (its RTL,
  bench and SDCs are those of afbe7c0).
- A third top from commit da7ddf4 against the rebuilt slice, with every fix
  below, built by ``make top-final``, routed clean and signed off in part.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Figure (slice sign-off)
     - Record 018 (08200c8)
     - Record 019 (537a10a)
   * - Verdict
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 27 checks (lock not compared from the build's clone;
       ``signoff run --only lock`` passes on the same files)
   * - Setup, hold (SS, FF)
     - +10.1 ps, +11.8 ps
     - +12.3 ps, +9.5 ps
   * - Port register skew, clk_core, SS
     - 49.3 ps (50 allowed)
     - 9.7 ps
   * - Clock slew at TT
     - not read
     - 27.7 ps (60 allowed)
   * - Power on the workload
     - 26.23 mW
     - 26.22 mW
   * - IR drop, VDD and VSS
     - 0.156%, 0.146%
     - 0.156%, 0.146%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20

With routed parasitics at SS and the SDC's derates, the slice's flops see the
clock 173.3 to 195.1 ps after its pin (mean 184.3 ps) and its SRAM clock pins
184.0 to 201.2 ps, a spread of 27.9 ps over both, where the slice of record 018
read 208.6 to 269.3 ps at its flops and 174.1 to 205.3 ps at its SRAMs (95.2 ps).
The top now balances its registers against 184 ps
(``EQM_SLICE_FLOP_LATENCY``, 204 ps since record 011). The slice's detailed
route took 38:49 at six threads.

First top routed clean
----------------------

Detailed routing of record 018's second top ended with no violation after
seven iterations and 63.6 minutes at eight threads (peak 14.8 GB)::

   8,324 -> 959 -> 549 -> 43 -> 4 -> 4 -> 0 violations

The ECO stage then stopped at its first round: a failing path ended on the
output port ``scan_out[34]``, which has no cell to swap. With ports skipped
(commit 6ba48e8), 35 threshold swaps took the flow's setup from -134.3 ps to
+10.5 ps, and the slew round swapped 131 drivers.

Its whole sign-off (``SIGNOFF FAIL``) passed design, size, structure, equiv,
placement, grid, crossings, corners, coverage, rtl, constrained, bench,
exceptions, sdc, gatesim, macros and power, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix
   * - lvs, routing, parasitics
     - ``clk_core`` open: the port on M4 at the die's edge reaches none of its
       three loads
     - The trunk's own route (``top_trunk_route.tcl``) took the port's net too
       and left the port pin out; detailed routing counted no violation
     - The port's net is left to the flow's route (2355f7c)
   * - electrical
     - slew over 320 ps on 74 pins at SS (805 ps at ``west_rdata[39]``'s scan
       input, scan enable pins), one pin over its capacitance
     - The chains are reordered after the tree, after placement's
       ``repair_design`` buffered the old scan nets
     - ``repair_design`` after the reorder (``top_post_cts.tcl``, da7ddf4)
   * - slack
     - hold at FF at nine SRAM data pins, -8.7 ps; shift-mode hold from the
       inputs, -117 ps at SS (reset synchronizers, first scan flops), and at
       10 to 18 outputs, -21 to -49 ps
     - The flow repairs against the functional SDC only, and left the SRAM pins
       above its 5 ps margin on its own parasitics
     - 20 ps more hold margin at the SRAM clock pins, and shift mode's input
       launch as a virtual clock in a second repair (``shift_hold.tcl``,
       da7ddf4); the outputs are not modelled
   * - clocks
     - clock slew 63.2 ps at TT on 22 pins (60 allowed)
     - A group moved onto the trunk keeps a delay buffer as its head, here
       driving a whole leaf
     - Heads of more than 12 sinks take ``BUFx8`` (da7ddf4)
   * - ir
     - 2.08% on VDD and 2.05% on VSS at the FIFO macro
     - The build predates the dense M6 over the east column's macros
       (8e1ec67)
     - With that grid rebuilt on this placement and the slices' power counted,
       signoff reads 0.78% and 0.70% at 263.4 mW (``--only power,ir``)

The port register spread, whose miss record 016 listed, now passes, and every
setup check passes in both modes at every corner (worst +9.1 ps; the
sign-off's figures are in ``runs/signoff.csv``: 264.9 mW on the workload,
4,561.7 um2 of the top's own cells, 315 mm of wire). The DRC deck, on 200 of the
die's 1,000 windows, found nothing to judge (the drc check failed only because
``signoff/pending`` still listed record 016's violations), and levels and goals
pass. Mutants stay at 23 of 30 with signoff 1.6d (a ``tool:`` row). The whole
run took 83 minutes at six cores, most of it in drc.

On that route, at the slices' clock pins with sign-off's extraction, the trunk
arrives at 199.5 to 202.6 ps at SS (spread 3.1 ps), 156.0 to 158.7 ps at TT
and 133.6 to 136.1 ps at FF. ``scripts/flat_timing.sh`` and
``scripts/idle_power.sh`` stopped on the open ``clk_core`` port net, which has no
parasitics, so the block's insertion, skew and routed idle-to-load figures were
not taken. ``scripts/scan_shift.sh top`` shifted the top's own four chains on
the routed netlist (``SCAN SHIFT PASS``, 5,414 shift cycles), and
``scripts/utilization.tcl`` reads 49.6% of the die at the floorplan and an SLVT
share of 8.0% of the routed die (7.2% in the slice).

Third top
---------

Built by ``make top-final`` from commit da7ddf4 against the rebuilt slice, at
eight threads. In the tree step the trunk took three root delay stages (254.7
ps at the slice pins on its own wire estimate, target 438.7 ps for the top's
registers), 45 group heads took ``BUFx8``, the first repair put in 344 hold
buffers (273 hold endpoints before it, 38 of them scan inputs), repair_design
37 buffers on 15 nets, and the second repair, with shift mode's launch at 255.9
ps (scan clock mean 325.9 ps), 92 more, leaving hold at +5.0 ps on the flow's
estimate. Global routing ended with no overflow after 12:57 at eight threads;
the trunk, extracted there, gives 230.7 to 232.7 ps at SS at the slice pins
(287.9 to 291.1 ps on M6's placement estimate after the tree), within the
220 to 280 ps.

Detailed routing ended with no violation after 59:07 at eight threads (peak
14.9 GB)::

   7,959 -> ... -> 655 -> 58 -> 7 -> 6 -> 6 -> 6 -> 0 violations

The ECO's 44 threshold swaps took the flow's setup from -145.4 ps to -7.5 ps,
where the last path had no cell left to swap, and its slew round swapped 142
drivers. ``make -n top-final`` on the build then reruns nothing.

Sign-off of the third top was run without drc, mutants, bench, coverage,
gatesim and rtl (``--only``, 22 checks, 11 minutes at twelve cores): the RTL,
bench and SDCs are those of the first clean route, whose whole run passed
those checks, and the DRC deck was left for the next whole run. Against the
first clean route:

.. list-table::
   :header-rows: 1

   * - Check
     - First clean route (afbe7c0)
     - Third top (da7ddf4)
   * - routing, lvs, parasitics
     - ``clk_core`` open at its port
     - pass (only the stale pending rows failed)
   * - ir, VDD and VSS
     - 2.08%, 2.05%
     - 0.805%, 0.804% (at ``delaybuf_0_clk_dma``), pass
   * - setup, worst
     - +9.1 ps
     - -9.0 ps at SS, one endpoint (``arm_data[30]``)
   * - hold, functional
     - -8.7 ps at FF, nine SRAM pins
     - -2.3 ps at FF, one endpoint
   * - hold, shift, from the inputs
     - -117.3 ps (SS), 180 endpoints at FF
     - -6.7 ps (SS), -16.7 ps at FF on 132 endpoints (``cpl*_valid`` into
       the slices)
   * - output hold, shift (SS, TT, FF)
     - -20.8, -36.4, -49.0 ps
     - -4.7, -28.8, -45.1 ps
   * - slew over 320 ps at SS
     - 74 pins, worst 805.3 ps
     - 70 pins, worst 461.1 ps (repair buffers on long routed nets)
   * - clock slew at TT
     - 63.2 ps, 22 pins
     - 67.1 ps, 8 pins of one ``clk_dma`` leaf

``scripts/flat_timing.sh`` on sign-off's extraction (SS judged):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Root to each regional gate, SS (FF)
     - 284.5 to 287.2 ps, spread 2.7 (180.6 to 182.5)
     - 220 to 280, spread 20
   * - ``clk_core`` insertion
     - 517.3 ps
     - at most 595
   * - ``clk_core`` skew, block and top
     - 104.5 ps (``west_rdata[39]`` to ``u_eq_producer``)
     - 100, 80
   * - ``clk_core`` skew in each slice
     - 27.9 ps
     - 80
   * - ``clk_dma`` insertion, skew
     - 302.8 ps, 65.2 ps
     - 350, 80
   * - Flat setup, func SS
     - -23.6 ps, 93 endpoints (``cpl*_valid`` into the slices' intake)
     - not negative
   * - Flat hold, func FF / shift SS / shift FF
     - -2.3 / -103.2 / -92.1 ps (shift: 18 ring outputs)
     - not negative

The trunk overshoots: three root delay stages of about 16 ps each, aimed at
245 ps at the slice pins on the trunk's own wire estimate, came to 284.5 to
287.2 ps at the gates once routed, where the first clean route without them
read about 200 ps at the pins. The estimate and the extraction at global route
(230.7 to 232.7 ps) both read low here, so the next attempt takes one stage
fewer. The cost of shift mode's input launch shows in flat timing: the hold
buffers it put on ``cpl*_valid`` cost the functional setup into the slices
23.6 ps.

``scripts/idle_power.sh`` on this route: 11.91% (idle 9.620 mW against
80.745 mW on the workload, typical corner; the top's own cells 7.357 and 10.291
mW), within 15%. ``scripts/utilization.tcl``: 49.6% of the die at the
floorplan, SLVT 8.1% of the routed die and 7.4% of the routed slice.

What was not run
----------------

The third top's DRC deck, mutants, bench, coverage, gatesim and rtl (see
above), the hand-off views (``make handoff``) and the top's scan shift on this
route. No whole sign-off of the third top exists, so ``runs/signoff.csv``
keeps the first clean route's top figures.
