025: the trunk on the technology's widths, and the slice gaps blocked
=====================================================================

Runs
----

- ``make top-final`` from the top's tree step at commit 7609ef8, twelve
  threads. ``make adopt-stamps`` ran first, since the changed variables and
  scripts are read only from the tree step on and the slice's inputs did not
  change. The first route, with M2 to M5 blocked in the gaps, was stopped in
  detailed routing. The route was run again from global routing at f0698c5,
  which stopped at once on a variable that the flow does not pass to that
  step, and at ebb4dad: this record's top.
- ``signoff run signoff/eqm_top.toml --record -j 11`` on that top (50
  minutes), and on it ``scripts/flat_timing.sh``, ``scripts/scan_shift.sh
  top``, ``scripts/idle_power.sh``, ``scripts/utilization.tcl``, ``make
  handoff`` and ``make handoff-check``.
- ``signoff run signoff/eqm_slice.toml --release -j 3`` from a clean checkout
  of 7609ef8 with the build folder linked in: ``SIGNOFF PASS eqm_slice: 29
  passed`` (the lock compared, 2 of 2 items).
- A CI rehearsal of 7609ef8 from a clean clone with an empty HOME:
  ``CI: every step passed``.

Changes
-------

Trunk rule (``flow/scripts/top_trunk_route.tcl``). The rule is now 0.16 um
wide with 0.08 um of spacing on M6 and M7, and twice the minimum spacing on M4
and M5. M6 and M7 allow only 0.032, 0.16, 0.288, 0.416 and 0.544 um
(LEF58_WIDTHTABLE), and ask 0.072 um beside any wire wider than 0.033 um
(SPACINGTABLE). The estimate of the trunk's wire in the tree step
(``EQM_TRUNK_WIRE_RC``) is M6's resistance scaled to the new width (0.00237)
and 0.19 fF/um; the capacitance is a guess until this top is extracted.

Slice gaps (``flow/scripts/top_gap_block.tcl``, ``top_pre_fill.tcl``). All 18
of record 024's slew misses were nets from the middle channel to a port strip
that ran 118 um down a slice gap on M3, where no cell can stand::

   wire3104  net3741  drv wire3742 BUFx16f (186.9, 128.3)  load (244.4, 246.2)  M2 57.0 um, M3 117.8 um
   wire3099  net3739  drv wire3740 BUFx16f (186.9, 127.7)  load (245.1, 246.5)  M2 57.8 um, M3 118.6 um

Sign-off's SS extraction gives these nets 31.8 ohm/um over their length, and
the trunk's tap nets on M5 and M6 15.6 ohm/um. M2 to M4 are now blocked in the
gaps while the top is routed, and the blockages are removed before fill.

- First trial, M2 to M5 blocked and the east end blocked to the gap's full
  width: global routing left 2,563 tracks of overflow on 12 nets that cross
  the north slices where global routing found no vertical track free. The
  east end's blockage covered 1,294 of the east column's
  cells, whose rows begin a halo from the slice. Detailed routing read
  21,444, 4,963, 4,570, 3,542 and 3,366 violations after its first five
  iterations, about 700 shorts on each blocked layer, and was stopped.
- The script now stops when a cell stands under a blockage. With the east
  end's old width it stopped: ``[ERROR FLW-0781] 1292 cells stand under the
  gap blockages``.
- Second route, M2 to M4 blocked, the east end to the column's rows: global
  routing with no overflow (M3 26.8%, M5 21.0%, M7 5.6% of their tracks).

Shift hold at FF (``flow/scripts/shift_hold.tcl``). The clk_core scan inputs
are now launched at the fast corner from the register that sign-off's shift
SDC takes, as ``top_eco.tcl`` did, less ``EQM_SHIFT_FAST_MARGIN`` (10 ps). In
the tree step::

   Shift launch: scan clock mean slow 307.1 ps, fast 187.8 ps; sign-off's register
   u_ring_node.u_core_clear_sync.stage1$_DFF_P_/CLK (16.3 ps off the mean), clk_core's
   u_collect.g_receiver[3].g_entry[1].value[24]$_DFF_P_/CLK; offsets slow -86.4 ps,
   fast -54.9 ps; 34 scan inputs launched -64.9 ps from clk_core's (margin 10 ps)

Late registers' hold margin (``flow/scripts/top_post_cts.tcl``). It had no
effect: ``Late hold margin: clk_core registers' mean arrival 406.0 ps, 0 of
3128 registers over 446.0 ps``. On this tree's estimate, with the clock wires
at M6's resistance, the launch and capture clocks of record 024's hold miss
(``request_data[40]`` and ``u_eq_producer.control_next[38]``) both arrive at
412 ps at SS, and the path holds by 45.4 ps at FF; with the platform's clock
wire figures the two are 19 ps apart (9.3 ps of hold at FF), and sign-off's
extraction put them 76 ps apart at FF on record 024's top. The estimate of the
late gated branches is short; the cause is not yet found.

The route
---------

Global routing: no overflow; the flow's repair after it put in 266 hold
buffers and 116 repair buffers. Detailed routing: 13,119 violations after the
first iteration and none after 20 (2,674 s at twelve threads). The ECO before
fill (threshold swaps) read setup -30.1 ps before and -0.8 ps after 7 swaps on
its own extraction; its slew rounds left 19 drivers over the limit.

The result
----------

``signoff run signoff/eqm_top.toml --record -j 11`` on this top (ebb4dad):
``SIGNOFF FAIL eqm_top (not signed off): 24 passed; failed: drc; open:
mutants, routing, slack, electrical``. The deck's run passed on the 200 of
1,000 windows it drew (0 markers judged; the trunk's width markers are gone),
and drc failed only because the pending row ``eqm_top:drc`` had nothing left
to hold (``nothing fails under the pending row eqm_top:drc: remove the row``);
the row is removed, so every failure left is a pending row. Passed among
others: LVS, clocks (56.4 ps of clock slew at TT, against 60), IR drop (0.898%
on VDD at the EQE FIFO's third RAM, 0.884% on VSS at a trunk delay buffer),
power (264.9 mW at TT), the gate-level runs, crossings, the bench and levels.
The record check wrote 31 figures to ``runs/signoff.csv``.

.. list-table:: Sign-off (SS, TT, FF), record 024's top and this one
   :header-rows: 1

   * - Figure
     - Record 024 (2ff945c)
     - This top (ebb4dad)
   * - Setup, func SS
     - -6.7 ps, 2 endpoints
     - -16.5 ps, 21 endpoints (``u_eq_producer.step`` to the EQE FIFO's
       fourth RAM's write enable)
   * - Hold, func SS / TT / FF
     - -3.2 / -12.2 / -18.0 ps
     - met at every corner
   * - Hold, shift FF
     - -23.5 ps, 10 endpoints (scan inputs)
     - -14.3 ps, 82 endpoints (``cpl0_data[12]`` to ``u_slice0/cpl_data[12]``:
       the completion ports into the slices)
   * - Slew over 320 ps, SS / TT / FF
     - 18 / 14 / 13 pins, 366.6 ps
     - 6 / 4 / 2 pins, 364.8 ps (``wire3246/A``)
   * - Routing check
     - 2 M6 spacing markers on the trunk
     - 50 M6 spacing markers beside the trunk
   * - DRC
     - 14 M6.W.3 and 14 M7.W.3 on the trunk
     - no marker on the 200 windows drawn
   * - Root to the regional gates (flat, SS / TT / FF)
     - 257.3 to 266.7 / 196.1 to 204.2 / 163.5 to 171.3 ps
     - 238.6 to 243.0 (spread 4.4) / 182.0 to 186.2 / 152.5 to 156.5 ps
   * - clk_core insertion, skew block and top (flat, SS)
     - 495.5 ps, 106.9 ps
     - 507.3 ps, 124.5 ps (``u_arm_dist.g_queue[1].u_queue.write_index[1]``
       to the EQE FIFO's second RAM's write clock); 99.8 ps at TT
   * - clk_dma insertion and skew (flat, SS)
     - 309.8 ps, 84.1 ps
     - 310.1 ps, 83.5 ps
   * - Flat timing (SS setup, FF hold)
     - -23.7 ps (68), -18.0 ps
     - -19.1 ps (110, ``cpl5_valid`` into ``u_slice5``'s intake), hold met
       (+3.8 ps at FF in both modes)

Slew. The six pins over the limit at SS are now at the end of nets that run
down a gap on M5 (118 um) and along M4 for 40 to 80 um, driven by a BUFx4f in
the port strip (from ``6_final.odb``)::

   wire3246  net2044  drv wire2045 BUFx4f (223.6, 246.2)  load (230.9, 128.3)  M4 77.8 um, M5 119.3 um
   wire3215  net2149  drv wire2150 BUFx4f (140.3, 246.5)  load (131.8, 128.3)  M4 40.2 um, M5 118.1 um, M6 30.5 um

Routing check. The detailed router left other nets 0.032 um from the trunk's
0.16 um wires on M6 (``clk_core_trunk_west_out`` and ``_05959_``, 57.5 to
100.6 um along y = 124.64 um), where the spacing table asks 0.072 um, and
reported no violation. The trunk is routed first, in a session of its own,
and the flow's route keeps its wires; the router did not hold its own nets to
the wide wire's spacing.

Shift hold at FF. The scan inputs now hold; the 82 misses are the completion
ports into the slices (``cplN_data``, ``cplN_valid``), which the fast-corner
launch does not cover, since it was given only to the clk_core scan inputs.
Sign-off's shift SDC launches every input from one register.

What failed or went unchecked
-----------------------------

- The late registers' hold margin selected no register; the estimate's
  clock arrivals for the producer's gated branches are short of the
  extraction's, for a cause not found. Func hold is met all the same.
- The trunk's wide rule breaks the routing check (above). A rule of the
  minimum width on M6 and M7 with wider spacing only would keep the trunk
  out of the width and spacing tables, at a higher resistance (the regional
  gates are now at 238.6 to 243.0 ps at SS, 37 ps under the 280 ps bound).
- Setup at SS worsened from -6.7 to -16.5 ps on the producer's ``step`` into
  the EQE FIFO's RAM; its cause was not traced.
- clk_core skew rose to 124.5 ps at SS (99.8 ps at TT); the cause was not
  traced.
- The ECO stage (``make top-eco``) was not run on this top.
- Own checks on this top: ``scripts/scan_shift.sh top`` passes (four chains,
  5,414 shift cycles); ``scripts/utilization.tcl``: die 49.1% at the
  floorplan, 48.9% at the start of placement, SLVT 7.9% of the routed die;
  ``scripts/idle_power.sh``: 11.93% (idle 9.633 mW, workload 80.719 mW);
  ``scripts/flat_timing.sh`` fails (skew and flat setup, above).
- ``make handoff`` from a clean checkout of ebb4dad with the build folder
  linked in ran no flow stage; ``make handoff-check`` timed the views in clean
  sessions: top func setup -16.5 ps at slow and hold +29.4 and +3.8 ps at slow
  and fast, as sign-off; shift hold at fast -0.2 ps against sign-off's -14.3
  ps, since the copy counts from the mean arrival itself and sign-off from its
  reference register (record 023); the slice +12.3 ps setup and +9.5 ps hold.
- The top's mutant score: 23 of 30 again, the same seven survivors, with
  ``survivors were not tried for differences that no output uses: the design
  is too large``; the ``tool:`` row stays.
- Release 1.0 is not made: the top's whole sign-off does not pass. The
  slice's ``--release`` run above passes.
