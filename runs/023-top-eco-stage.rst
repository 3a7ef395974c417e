023: a scripted ECO stage on the routed top, and a split clock leaf
====================================================================

Runs
----

- The build folder was gone on a new machine (2.0 GHz cores), so ``make
  top-final`` rebuilt the slice from RTL. Its detailed route took 2,284 s at
  six threads, twice record 022's. ``signoff run signoff/eqm_slice.toml
  --record -j 3`` on the rebuilt slice: ``SIGNOFF PASS``, 28 passed, and its
  30 figures in ``runs/signoff.csv`` are unchanged.
- ``signoff run signoff/eqm_top.toml --only mutants -j 4`` with signoff 1.6d:
  23 of 30, the same seven survivors ("the design is too large" for the
  proof), 671 s.
- ``make top-final`` from the top's synthesis at twelve threads
  (``CORES.eqm_top``, eight before), with the split clock leaf below.
- ``signoff run`` on that top, before any ECO, with a copy of the
  configuration that points at the base variant's database (not committed):
  ``--only parasitics,slack,electrical,clocks``, then the whole run.
- ``make top-eco``, the new ECO stage, on that top: five trials, each stopped
  and mended, and a sixth run (below).

A split clock leaf
------------------

Record 022's two tops read 66.4 and 67.8 ps of clock slew at TT on one
``clk_dma`` leaf, ``clkbuf_leaf_2_clk_dma_regs``, already a BUFx24, so the tree
step's sizing pass could not help. The pass now splits such a buffer: the far
half of its loads, along the wider side of their spread, take a second buffer
of the same cell from the same input net, and the first buffer moves to the
centre of the loads it keeps. From the tree step's log::

   Clock slew: worst 65.7 ps at the slow corner, 12 drivers over 50 ps, 12 sized up, 0 split, 0 left
   Clock slew: worst 61.7 ps at the slow corner, 2 drivers over 50 ps, 2 sized up, 0 split, 0 left
   Clock slew: clkbuf_leaf_2_clk_dma_regs (BUFx24_ASAP7_75t_SL) split, 15 loads moved to clock_slew_split_0
   Clock slew: worst 60.2 ps at the slow corner, 1 drivers over 50 ps, 0 sized up, 1 split, 0 left

The top then routed globally with no overflow and in detail with no violation
after 20 iterations (2,881 s at twelve threads). The flow's threshold swaps
ahead of fill took setup from -69.4 to -1.4 ps on the flow's extraction, and
left 47 drivers over 288 ps of slew and hold at -30.1 ps. Sign-off's clocks
check on this top passes all 16 items: the worst clock pin reads 55.0 ps at
TT (``u_arm_dist.bus_entry[61]``), against 66.4 and 67.8 ps on record 022's
tops, and the port registers' spread passes in both modes.

Sign-off before the ECO
-----------------------

Sign-off's timing groups on that top before the ECO (``signoff run`` with a
copy of the configuration that points at the base variant, ``--only
parasitics,slack,electrical,clocks``)::

   fail setup/func/SS: -0.020739 ns (at least 0), u_eq_producer.step$_SDFFE_PP0P_/QN to u_eq_producer.u_eq_base_ram.u_macro/addr_in[4]; 28 of 12848 endpoints miss
   fail hold/func/FF: -0.030154 ns (at least 0), u_eq_producer.control_word[1]$_DFF_P_/QN to u_eq_producer.row1_index[1]$_DFF_P_/D; 13 of 12831 endpoints miss
   fail hold/shift/FF: -0.030154 ns (at least 0), ... 19 of 12430 endpoints miss
   fail slew/func/FF: 40 pins over; worst answer_data[27]$_DFF_P_/SE 0.4432 ns (at most 0.32)

The whole run on the same copy passed lock, design, size, structure, equiv,
placement, LVS, crossings, grid, parasitics, corners, routing and the bench,
and failed only slack and electrical, before it was stopped 38 minutes in to
leave the cores to the ECO's detailed route: its DRC deck had finished 8 of
200 windows, and IR, power, the gate-level runs, coverage and mutants had not
finished. ``scripts/flat_timing.sh`` on sign-off's netlist and extraction of
that top (the slice's parasitics from ``signoff run signoff/eqm_slice.toml
--only parasitics``)::

   root to the eight gates       254.6 to 258.5 ps at SS, spread 3.9   met
   clk_core insertion            512.5                                 met
   clk_core skew, block and top  126.2  u_arm_dist.bus_entry[95] to u_eq_producer.control_next[48]   missed
   clk_dma insertion, skew       308.2, 79.7                           met
   func SS setup -20.7 (116 failing), func FF hold -30.2 (13), shift SS met, shift FF hold -1.2 (1)

On the same top, ``scripts/scan_shift.sh top --db`` with its ``6_final.odb``
passes through the top's four chains in 5,414 shift cycles, and
``scripts/utilization.tcl`` with ``EQM_TOP_FINAL`` set to it reads 49.1% of
the die at the start of placement and 7.9% SLVT in the routed die, as in
record 022.

The ECO stage
-------------

The ECO stage (``flow/scripts/top_eco.tcl``, ``make top-eco``) loads the
finished top, extracts it in a session of its own and times it at SS and FF.
Its first figures on the same top agree with sign-off's on hold (-7.4 ps at SS,
-30.2 ps at FF, 13 and 19 endpoints in the two modes) and slew (49 pins over
320 ps, worst 443.2 ps), but read setup at +9.3 ps where sign-off reads -20.7
ps on the same path into the EQ base RAM's address, so the stage asks for
40 ps of setup margin. Shift mode's launch is taken from the register that
sign-off's shift SDC chooses (``u_reset.u_core_in_dma_sync.stage1``, 25.9 ps
from the scan clock's mean), which lies 96.6 ps before clk_core's mean
register at SS and 49.8 ps at FF. With that launch the session counts the
same 19 failing hold endpoints in shift mode as sign-off at FF. This also
explain record 022's untraced difference between sign-off's shift hold and
the hand-off views, since the hand-off SDC counts from the mean arrival
itself and sign-off from the register nearest it; the views were not timed
again to show it.

Five trials of the stage were stopped and mended before the run below:

- the first left 32 long-wire repeaters (``wire*``, all BUFx24 already) at
  346 to 369 ps of slew, so a buffer at its largest size that stands at least
  20 um from its loads now gets a repeater halfway;
- the second repaired setup again after hold and let setup repair remove
  buffers; it now repairs setup first, keeping buffers, and hold last. Both
  runs left 8 endpoints at the slices' ``cpl_valid`` pins 7.7 ps short of hold
  at SS (RSZ-0064), against shift mode's launch that the tree step models at
  the slow corner's mean less 70 ps (``shift_hold.tcl``, from record 019's
  top). Sign-off's shift launch at SS on this top is 44 ps later than that;
- the third, fourth and fifth stopped in detailed routing, eleven to twelve
  minutes in, with DRT-1231 (no access point): first at
  ``u_msix.request_wdata[53]``'s scan enable pin, then, with the nets of the
  cells beside each changed cell routed again, with a site of padding round
  the changed cells, and with the failing net's wires removed, three times at
  ``u_arm_dist.g_queue[0].u_queue.g_entry[0].value[12]``'s scan enable pin, a
  flop in the middle channel that the stage had not changed. The error carries
  only its number, so the stage now reads the pin from the router's messages,
  moves its cell by the detailed placer with every other cell locked, routes
  its nets again and runs the router once more. The sixth run passed the
  router's first iteration so.

The cause of the missing access point was not found. The router's first
iteration after the ECO read 17,239 violations, as many as a route from
scratch (14,817 on the same top), so the stage's detailed route costs about as
long as the flow's.

The sixth run
-------------

From ``reports/asap7/eqm_top/eco/eco.rpt`` of the sixth run (the stage's own
session, SS and FF, the flow's extraction; after the repairs the new nets have
no parasitics until the stage extracts again after its route):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, before
     - Stage's session, before
     - Stage's session, after its repairs
   * - Setup, SS
     - -20.7 ps, 28 endpoints
     - +9.3 ps
     - +40.7 ps (``u_arm_dist.bus_entry[4]``)
   * - Hold, SS
     - -7.4 ps, 1 endpoint
     - -7.4 ps, 1 endpoint
     - -7.7 ps, 8 endpoints (``u_slice1/cpl_valid``, RSZ-0064)
   * - Hold, FF, with shift mode's launch
     - -30.2 ps, 19 endpoints (shift)
     - -30.2 ps, 19 endpoints
     - +10.0 ps
   * - Slew over 320 ps
     - 40 to 49 pins, 443.2 ps
     - 49 pins, 443.2 ps
     - 1 pin, 325.9 ps (``_42406_``, an AND2x2 with no larger size in its family list)
   * - Clock pin slew, SS
     - 55.0 ps at TT
     - 61.6 ps, 3 pins over 60
     - 54.3 ps
   * - clk_core top registers, SS
     - 126.2 ps of skew (flat timing)
     - 386.3 to 512.5 ps
     - 383.1 to 512.5 ps

The repairs: 74 drivers sized up and 32 repeaters halfway on long wires for
slew, 5 clock drivers sized up, setup repair on 43 endpoints (16 cells
resized, 14 of them to a lower threshold), and 134 hold buffers; 417 cells new
or changed, and 6,071 nets routed again, 5,264 of them only beside a changed
cell. The router's iterations read 17,239, 4,311, 3,948, 2,345, 2,128 and then
2,115 to 2,093 violations up to its 64th, so the stage stopped with FLW-0761
and wrote no final files. Its report on the extracted result, violations and
all::

   slow: setup -29.2 ps (1 endpoint, answer_data[0]/D), hold -13.4 ps (8 endpoints, u_slice3/cpl_valid)
   fast: setup 212.9 ps, hold 8.6 ps
   slew over 320 ps: 24 pins, worst 470.6 ps
   clock pin slew: worst 54.7 ps, 0 pins over 60 ps

The violations are shorts (998), end-of-line keep-outs (829), spacing (112
and 98) and cut spacing (37), on M2 and M3 (846 and 811) and M4 (255), and
1,143 of the 2,093 lie at x = 360 to 380 um, between y = 40 and 200 um: the
channel's east end and the east column, where the stage's repeaters (BUFx24)
and hold buffers went among the producer, FIFO and MSI-X logic. The router
took all nets up again from their guides, so the edits were routed into an
area that the flow's own route had left full. The next attempt should use
smaller repeaters, keep them out of the east column's dense rows, and judge
the change at global route before the detailed route.


What failed or went unchecked
-----------------------------

- No whole sign-off of record 023's top finished, and the ECO's result did
  not route clean, so it was not signed off. The hand-off, sign-off's
  ``[files]`` and the own scripts read the base variant's finished top again
  until the stage routes clean. The figures above come from the groups named, and the
  figures in ``signoff/pending`` say which run gave them.
- The skew step of the ECO found the 75 ps window that holds the most top
  registers starting at the earliest one (2,985 of 3,130 registers), so it
  padded nothing. The twelve late leaves are the producer's gated branches
  (``u_eq_producer.result_clk``, 507 to 513 ps, and ``address_clk``, 489 to
  490 ps), behind its clock gates; moving them earlier is left open.
- Eight endpoints at the slices' ``cpl_valid`` pins stayed 7.7 ps short of
  hold at SS in the ECO's session against the tree step's shift launch;
  sign-off's launch is later, and was not timed on the ECO's result.
- The cause of DRT-1231 at a flop that the ECO did not change was not found.
- The hand-off views were not built again, and ``scripts/idle_power.sh``
  was not run on this top; the README keeps record 022's idle-to-load ratio
  and IR drop.
- The top's mutant score stays a ``tool:`` row after the retry above.
