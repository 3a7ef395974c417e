024: the producer's gated branches fed earlier, and long nets split
==================================================================

Runs
----

- ``signoff run signoff/eqm_top.toml -j 7`` on record 023's top (a856895,
  the base variant, routed with no violation), whole, 66 minutes to its DRC.
- ``make top-final`` from the top's tree step at commit 2ff945c (twelve
  threads; ``make adopt-stamps`` first, since the new variables are read only
  by the tree step and ``rehome_groups`` is not called by the slice), and
  ``signoff run signoff/eqm_top.toml --record -j 11`` on it (52 minutes).
- On that top: ``scripts/flat_timing.sh`` (now with a typical-corner session
  for the clock figures, 4a977ba), ``scripts/scan_shift.sh top``,
  ``scripts/utilization.tcl``, ``scripts/idle_power.sh`` and ``make handoff``
  from a clean checkout with the build folder restored.
- ``signoff run signoff/eqm_slice.toml --release -j 3`` on the slice, which
  is unchanged since record 023.

Record 023's top, whole
-----------------------

Its whole sign-off passed 26 checks, DRC among them (the deck on 200 of the
die's 1000 windows), IR drop (0.898% on VDD, 0.840% on VSS), power (264.8 mW
at TT), the gate-level runs, coverage, LVS, routing and clocks. Open were
slack, electrical and mutants; the record check failed only because its setup
figure (-20.7 ps) was not the one recorded (-42.7 ps).

Causes
------

Clock skew, hold and the RAM address setup had one cause. The tree step moves
late clock gates and leaves onto the clk_core trunk, each to the nearest trunk
net. The producer's three gated groups in the east column took the column's
trunk, which arrives at 347 ps at SS, and with their gate and subtree (93 ps)
and the tap, chain and driver buffers came to 507 to 513 ps, against 386 to
410 ps for the bulk of the top's registers. Sign-off on record 023's top::

   u_eq_producer.u_result_gate.u_icg/GCLK       449.3  (clk_core_trunk_column_north0, 346.6)
   u_eq_producer.row1_index[1]$_DFF_P_/CLK      507.4
   slack (VIOLATED)                              -7.4   hold, SS, control_word[1] -> row1_index[1]

Paths from the bulk into those registers took hold buffers. Where they share
a driver with a path into an SRAM that is clocked early (the EQ base RAM at
374 ps), the buffers sit on that path too: from ``u_eq_producer.step`` to the
RAM's address, two HB4xp67 and five BUFx2 added about 450 ps, and setup missed
by 20.7 ps.

Now a group takes the nearest trunk net whose arrival, with the group's own
delay and EQM_REHOME_PATH_DELAY (80 ps), meets the target (2ff945c,
``rehome_groups`` in ``flow/scripts/clock_util.tcl``). The three groups took
``clk_core_trunk_east`` (224 ps). The tap's wire from there to the east column
is about 160 um, which the 80 ps does not count, so on the estimate they still
came to 427 to 466 ps against 407.5 ± 15 ps::

   clk_core_source: round 3, 7 of 104 groups outside 407.5 +- 15.0 ps, 0 moved
   clk_core_source: u_eq_producer.u_result_gate.u_icg from clk_core_trunk_east_out, stage 1, 466.4 ps, outside

Slew. Sign-off read 370 to 430 ps at the far end of nets of 170 to 190 um
between the middle channel and the port strips, each driven by a BUFx16f: the
wire's resistance, not the driver, sets that slew. Repair after the tree now
splits signal nets longer than EQM_MAX_WIRE_LENGTH (100 um); it put 307
buffers on 270 nets. The 18 pins still over the limit are at the end of the
nets that cross a slice from the channel to a port strip (121 to 177 um), where
no cell can stand over the slice.

The result
----------

``SIGNOFF FAIL eqm_top (not signed off): 23 passed; failed: routing, drc,
levels; open: mutants, slack, electrical``. The levels check failed because
the slice's own run was still in progress when the top's run started;
``--only levels`` afterwards passed. Passed among others: clocks (57.96 ps of
clock slew at TT, against 60), IR drop (0.898% on VDD, 0.846% on VSS), power
(265.1 mW at TT), LVS, the gate-level runs, crossings and the bench. The slice's
``--release`` run: ``SIGNOFF PASS eqm_slice: 29 passed``.

Global route: no overflow. Detailed route: 14,005 violations after the first
iteration and none after 20 (3,271 s at twelve threads). The flow's repair after
global route put in 609 hold buffers (739 on record 023's top).

.. list-table:: Sign-off (SS, TT, FF), record 023's top and this one
   :header-rows: 1

   * - Figure
     - Record 023 (a856895)
     - This top (2ff945c)
   * - Setup, func SS
     - -20.7 ps, 28 endpoints
     - -6.7 ps, 2 endpoints (``step`` to the EQ base RAM's address)
   * - Hold, func SS / TT / FF
     - -7.4 / -21.0 / -30.2 ps (1, 2, 13)
     - -3.2 / -12.2 / -18.0 ps (1, 1, 2; ``request_data[40]`` to ``control_next[38]/SI``)
   * - Hold, shift FF
     - -30.2 ps, 19 endpoints
     - -23.5 ps, 10 endpoints (``scan_in[11]`` to ``u_slice2/scan_in[3]``)
   * - Output hold, shift FF
     - met
     - -0.2 ps, 1 output (``eqe_addr[45]``)
   * - Slew over 320 ps, SS
     - 49 pins, 427.3 ps
     - 18 pins, 366.6 ps
   * - Routing
     - clean
     - 2 M6 spacing markers between trunk nets (below)
   * - DRC (200 windows)
     - clean
     - 14 M6.W.3 and 14 M7.W.3 markers on the trunk (below)
   * - clk_core skew, block and top (flat, SS)
     - 126.2 ps
     - 106.9 ps (``bus_entry[95]`` to the EQE FIFO's second RAM's write clock)
   * - clk_dma skew (flat, SS)
     - 79.7 ps
     - 84.1 ps
   * - Root to the regional gates (flat, SS)
     - 254.6 to 258.5 ps
     - 257.3 to 266.7 ps, spread 9.3 ps

What failed or went unchecked
-----------------------------

- Routing: sign-off's router check found two M6 spacing markers that the
  router had not reported, between ``clk_core_trunk_feed1_out`` and
  ``clk_core_trunk_root_out`` at (118.5, 124.0) and between
  ``clk_core_trunk_feed2_out`` and ``net2701`` at (140.9, 124.1) um. The trunk
  is routed twice as wide on M6 and M7 with twice the spacing; the check holds
  such nets to the technology's spacing for their width.
- DRC: 14 markers each of M6.W.3 and M7.W.3 (a width that is an even
  multiple of the minimum), all on the clk_core trunk in the middle channel,
  which is routed at twice the minimum width on M6 and M7. Record 023's top has
  the same rule; its deck run passed on the 200 windows it drew, which were not
  read for the trunk. The technology LEF allows only 0.032, 0.16, 0.288,
  0.416 and 0.544 um on M6 and M7 (LEF58_WIDTHTABLE), and asks 0.072 um of
  spacing beside any wire wider than 0.033 um (SPACINGTABLE), against the
  rule's 0.064 um (twice 0.032): this explains both the deck's markers and the
  routing check's. The trunk's rule needs a width of 0.16 um and a spacing of
  at least 0.072 um on M6 and M7, and a new route.
- Shift mode's hold at FF on the scan inputs into the slices: the tree step's
  launch for shift mode is a virtual clock with one latency, taken from the
  slow corner, so the fast corner is not held (sign-off's launch there is
  176.9 ps).
- The three gated groups are still late; the chain stage on
  ``clk_core_trunk_east`` drives 28 taps (73 ps of slew on the estimate).
- clk_dma skew went from 79.7 to 84.1 ps; the cause was not traced.
- The ECO stage was not run on this top.
- Own checks on this top: ``scripts/scan_shift.sh top`` passes (four chains,
  5,414 shift cycles); ``scripts/utilization.tcl``: die 49.1% at the start of
  placement, SLVT 8.0% of the routed die; ``scripts/idle_power.sh``: 12.11%
  (idle 9.794 mW, workload 80.892 mW; 11.84% on record 022's top).
- ``make handoff`` from a clean checkout of 4a977ba with the build folder
  brought back ran no flow stage and wrote every view in 10 minutes; ``make
  handoff-check`` timed them in clean sessions: top setup -6.7 ps at slow and
  hold -3.2 and -18.0 ps at slow and fast in func, as sign-off's figures;
  -7.9 ps at fast in shift against sign-off's -23.5 ps, since the copy counts
  from the mean arrival itself and sign-off from its reference register (record
  023); the slice +12.3 ps and +9.5 ps, as before.
