022: both channel mouths cleared, and a top routed clean with every input held
================================================================================

Runs
----

- The slice's build from record 021 (content of commit 537a10a) was kept.
- ``make top-final`` from synthesis at 4aa1a7e, stopped after global route,
  and its detailed route continued in a copy of the build folder for three
  iterations.
- Two tops with an MSI-X fence, stopped in placement, and ``make top-final``
  at adf9e24 from the floorplan on, routed and finished at eight threads.
- ``signoff run signoff/eqm_top.toml --record -j 5`` on that top, then
  ``scripts/flat_timing.sh``, ``scripts/idle_power.sh``,
  ``scripts/scan_shift.sh top``, ``scripts/utilization.tcl``,
  ``make handoff`` and ``make handoff-check``.
- ``signoff run signoff/eqm_top.toml --only mutants`` with signoff 1.6d.

Cause and fix
-------------

Record 021's tops crowded the channel's west mouth. The ring node's fence
covered the whole width of the west end, and the detailed placer keeps other
cells out of a fence, so the hold buffers at the ring ports went east of it,
into the channel. The arm doorbell's pins sat beside the fence, and the arm
bus's first stage and its inputs' hold buffers joined them. Commit 4aa1a7e
leaves a 4.32 um strip along the west edge outside the fence, and starts the
arm pins above the fence's north end at twice the pitch. The west mouth then
held 533 cells at placement, and none of the overflow::

   Total          3018675        534757           17.71%             6 /  2 / 178

The overflow moved to the channel's east end (113 of the reported tracks at
x = 340 to 360 um, y = 100 to 140 um). The east column's middle, where the
management bus ends beside the EQE FIFO and the producer, was at the 70%
density, and 1,879 cells sat in the last 30 um of the channel, most of them
the MSI-X unit's flag registers and their logic.

A fence for the MSI-X unit (12,008 cells, 1,646.5 um2) in the column's south
part failed twice. At 35 um above the FIFO the global placer diverged
(GPL-0307). At 55 um the detailed placer found no site for 93 buffers at the
EQE FIFO's pins (DPL-0036), because the fence kept them away from the macro.
Commit adf9e24 takes the fence out and puts a soft placement blockage over
the channel's last 12 um instead. The global placer keeps its cells out, and
repair buffers may still go there::

   Total          3018852        535118           17.73%             0 /  0 /  0

Detailed routing then reached zero violations in 20 iterations (34 minutes
at eight threads). The ECO's threshold swaps took setup from -61.0 to
-0.7 ps on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - c383499 (record 021)
     - 4aa1a7e
     - adf9e24
   * - Global-route overflow
     - 254 tracks (west mouth)
     - 178 (east end)
     - 0
   * - Hold buffers after global route
     - 441
     - 718
     - 744
   * - Detailed routing
     - 15,549 and 2,772 after iterations 0 and 1, stopped
     - 15,139, 1,913 and 1,340 after iterations 0 to 2, stopped
     - 14,489, 1,598, 986, 108, ... 0 after 20 iterations
   * - Shift hold, ring outputs (flow)
     - held to 293.2 ps (FF)
     - held to 292.7 ps (FF)
     - held to 293.2 ps (FF)

Sign-off of adf9e24's top
-------------------------

``signoff run signoff/eqm_top.toml --record -j 5`` took 48 minutes, 43 of
them in drc::

   SIGNOFF FAIL eqm_top (not signed off): 24 passed; failed: drc;
     open: mutants, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Record 019's third top (da7ddf4)
     - adf9e24
   * - Setup, SS
     - -9.0 ps, 1 endpoint
     - -19.8 ps, 8 endpoints (``u_eq_producer.step`` into the EQ base RAM's
       address)
   * - Hold, func
     - -2.3 ps at FF
     - -14.6 ps at TT, -24.5 ps at FF, 7 endpoints
       (``u_eq_producer.control_word`` into ``row1_index``)
   * - Hold, shift
     - -16.7 ps at FF at the inputs, -45.1 ps at the ring outputs
     - -30.5 ps at FF, 19 endpoints (``scan_in`` ports into the slices' scan
       inputs); the ring outputs pass
   * - Slew over 320 ps
     - 70 pins
     - 41 to 44 pins, worst 431.5 ps at SS (scan enable of the answer
       registers in the south port strip)
   * - Clock slew, TT
     - 67.1 ps
     - 66.4 ps, one ``clk_dma`` leaf (``u_msix.member_pointer``)
   * - DRC (deck, 200 of 1,000 windows)
     - not run (record 019's first clean route: clean)
     - 25 V6.S.1-2-3 markers along slice 3's west edge
   * - IR drop
     - 0.805%
     - 0.915% (6.4 mV)
   * - Mutants
     - 23 of 30
     - 23 of 30, the same seven survivors

The V6 markers lie at x = 274.26 um, 32 to 50 nm inside slice 3's west edge
(274.224 um), where a VDD strap of the top's M7 grid (273.972 to 274.516 um)
crosses the edge and the top grid's and the slice grid's V6 arrays meet. The
15.12 um west end moved the slices against the 10.8 um strap pitch. Commit
686510c moves the strap pairs to an offset of 7.86 um, which leaves at least
3.26 um between every strap and every slice edge; it has not been routed yet.

Flat timing (``scripts/flat_timing.sh``, with the slice's parasitics from
``signoff run signoff/eqm_slice.toml --only parasitics``, since the slice's
whole run had not kept them) reads the trunk at 255.7 to 259.3 ps at SS,
spread 3.5 ps, met for the first time. ``clk_core`` insertion is 510.1 ps and
``clk_dma`` 300.9 ps with 73.8 ps of skew, all met. The block's ``clk_core``
skew is 121.0 ps (from ``u_arm_dist.bus_entry[72]`` to
``u_eq_producer.control_next[48]``) against 100 ps. Setup is -19.8 ps at SS
on 96 endpoints (the producer's RAM address and ``cpl*_valid`` into the
slices' intake), hold -24.5 ps at FF, and shift mode is met at both corners.
``scripts/idle_power.sh`` gives 11.84% (9.550 against 80.668 mW).
``scripts/scan_shift.sh top`` passes through the top's four chains in 5,414
shift cycles, and ``scripts/utilization.tcl`` gives 49.1% of the die at the
start of placement and 7.9% SLVT in the routed die.

Hand-off views
--------------

``make handoff`` wrote every view of both levels, and ``make handoff-check``
timed them in clean sessions with only the platform and ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup (ps)
     - Hold (ps)
     - Sign-off
   * - eqm_slice func slow / fast
     - +12.3 / +198.6
     - +45.6 / +9.5
     - +12.3 setup, +9.5 hold
   * - eqm_top func slow / fast
     - -19.8 / +232.6
     - +0.1 / -24.5
     - -19.8 setup, -24.5 hold at FF
   * - eqm_top shift slow / fast
     - +4,088.0 / +4,316.2
     - +34.1 / -7.2
     - -30.5 hold at FF

The hand-off SDCs carry the same mean arrivals as sign-off (384.4, 230.6 and
281.7 ps at SS). Functional mode agrees with sign-off. Shift mode's hold at FF
differs by 23.3 ps at the slices' scan inputs, which sign-off times through
the slice's own view; this was not traced further. The top's session leaves
1,079 drivers without parasitics (124 in the slice's).

The tree step was not repeatable. Once ``make`` reran the floorplan of
adf9e24 (ORFS dates its macro placement script), placement came out equal,
stage by stage, but the tree step's database differed (58ea6c2 against
debb1e0 in the stage log). The routed database of the first build was kept,
and the stages behind it were stamped with ``make adopt-stamps``, since the
floorplan script's later changes were comments and the fence code that the
run had left out. A fresh ``make`` gives a top from the same files that has
not been routed.

A second top with the straps moved
----------------------------------

``make top-final`` at 686510c rebuilt the top from synthesis with the M7
straps at an offset of 7.86 um and the tree step's clock slew bound at 50 ps.
Global route had no overflow, and detailed routing reached zero violations in
20 iterations (41.5 minutes, beside a CI rehearsal). The clock slew pass found
the worst leaf, ``clkbuf_leaf_2_clk_dma_regs``, already a BUFx24 at 60.2 ps, so
the lower bound changed nothing there. ``signoff run signoff/eqm_top.toml
--record -j 6`` on it:

::

   FAIL  drc   fail pending/*: nothing fails under the pending row eqm_top:drc: remove the row
   SIGNOFF FAIL eqm_top (not signed off): 24 passed; failed: drc;
     open: mutants, slack, clocks, electrical

The deck found no violation, so the V6 markers are gone, and drc failed only
on the pending row that listed them. That row is now removed, and the run
would read ``SIGNOFF OPEN``. It was not rerun.

.. list-table::
   :header-rows: 1

   * - Check
     - adf9e24
     - 686510c
   * - Setup, SS
     - -19.8 ps, 8 endpoints
     - -42.7 ps, 12 endpoints (the same RAM address path)
   * - Hold, func FF
     - -24.5 ps, 7 endpoints
     - -27.6 ps, 8 endpoints
   * - Hold, shift FF
     - -30.5 ps, 19 endpoints
     - -29.6 ps, 19 endpoints
   * - Slew over 320 ps
     - 41 to 44 pins, worst 447.7 ps (FF)
     - 39 to 46 pins, worst 395.8 ps (FF)
   * - Clock slew, TT
     - 66.4 ps
     - 67.8 ps, the same ``clk_dma`` leaf
   * - DRC (deck)
     - 25 V6.S.1-2-3 markers
     - clean
   * - IR drop
     - 0.915%
     - 0.898%
   * - Trunk, SS (flat timing)
     - 255.7 to 259.3 ps
     - 254.5 to 258.4 ps
   * - Block skew, SS (flat timing)
     - 121.0 ps
     - 121.2 ps
   * - Idle to load
     - 11.84%
     - 11.83%

What failed or went unchecked
-----------------------------

- Release 1.0 is not made: the top has slack, clocks, electrical and mutants
  open.
- Setup, hold, slew and the clock slew above are left for a scripted ECO
  stage on the routed database with new cells and an incremental route. The
  flow's ECO makes threshold swaps only, and left 39 drivers over 288 ps.
- Shift hold at the slices' scan inputs reads -30.5 ps at FF in sign-off but
  +2.1 ps in flat timing and -7.2 ps from the hand-off views. The difference
  was not resolved.
- The lower clock slew bound of 686510c changed nothing, since the worst leaf
  is already the largest buffer. It needs a split leaf or the ECO.
- The figures in ``signoff/pending`` and the README's table are adf9e24's,
  from its whole sign-off. 686510c's are in the table above.
- The skew across the block (121.0 ps) has no fix yet.
- The MSI-X fence was taken out, so its frontier count (12,008 cells) was
  read only at the floorplan.
