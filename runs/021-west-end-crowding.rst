021: shift-mode hold at the west end, and five tops that crowd it
================================================================

Runs
----

- The build folder was lost again, so ``make top-final`` rebuilt the slice
  from the content of commit 537a10a at six threads (the same content and
  figures as records 019 and 020), then built tops from five commits at eight
  threads, each from the tree step on: 6016e8c, f1e4ccd, ae2d028 (from
  synthesis, since its settings changed), be15e2a and c383499 (from synthesis,
  with the west end at 15.12 um).
- ``signoff run signoff/eqm_slice.toml -j 3 --record`` and
  ``signoff run signoff/eqm_slice.toml -j 3 --release`` on the rebuilt slice.
- CI rehearsals of ``.ci/run`` from fresh clones with an empty HOME: be15e2a
  failed at the top's early sign-off (below), and 88efbd7 passed every step.

The slice passes both runs: ``SIGNOFF PASS eqm_slice: 28 passed`` in the
whole run and ``29 passed`` with the release bars, setup +12.3 ps, hold
+9.5 ps, 26.219 mW.

Cause and fix
-------------

Record 019's third top missed shift-mode hold at the ring outputs (-45.1 ps
at FF in sign-off, -103.2 ps at SS in flat timing, whose mean arrival counts
the slices' registers). Commit 6016e8c made the tree step hold the ring
outputs, for hold alone, to the slices' registers' mean arrival
(``shift_hold.tcl``). That crowded the west end. The ring pins sit at the
middle of the west edge, where the ring node, the management stages and the
arm inputs already fill the rows, and the delay cells went beside them::

   Shift hold: clk_ring, 151 registers, mean arrival 81.6 ps
   Shift hold: the slices' registers' mean arrival 440.9 ps, 18 outputs held to 460.9 ps
   Total          2883190        552856           19.18%            14 /  5 / 1046

A virtual clock has one latency at both corners, so the slow corner's 460.9 ps
held the fast corner's outputs too. Commit f1e4ccd scaled the time to the fast
corner (293.2 ps, scale 0.620). Commit ae2d028 then put 14 delay buffers
between the ``clk_ring`` pin and its tree, which lifted the ring registers to
275.6 ps (after legalization) against a target of 300 ps, so that the outputs
need little delay. The clock slew pass (6016e8c) now sizes any buffer,
inverter or clock gate by its family: it sized three drivers, then one, and
left the worst clock pin at 59.7 ps at SS on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 6016e8c
     - f1e4ccd
     - ae2d028
     - be15e2a
   * - Ring outputs held to
     - 460.9 ps
     - 293.2 ps (fast)
     - 293.2 ps (fast)
     - 293.2 ps (fast)
   * - ``clk_ring`` registers' mean arrival, SS
     - 81.6 ps
     - 81.6 ps
     - 275.6 ps
     - 275.6 ps
   * - Inputs launched for shift-mode hold
     - all
     - all but the completion inputs
     - all but the completion inputs
     - scan inputs and resets only
   * - HB4xp67 within 40 um of the ring pins
     - 205 of 3,124 cells
     - 139 of 3,034
     - 118 of 3,012
     - 88 of 3,028
   * - Global-route overflow
     - 1,046 (935 of them within 20 um of the west edge, y 100 to 140 um)
     - 203 (153 there)
     - 124 (70 there)
     - 0
   * - Detailed routing
     - 17,414, 4,209, 3,396, 2,620, 2,600, 2,585, 2,520 after iterations 0 to 6; stopped
     - 13,221, 1,966, 1,243, 487, 449, 439, 427, 423, 421, 365 after iterations 0 to 9; stopped
     - 14,342, 2,150, 1,368, 557 after iterations 0 to 3; stopped
     - see below

On f1e4ccd every one of the 365 violations after the tenth iteration lay
within 20 um of the west edge between y = 100 and 140 um (151 end-of-line
keep-out, 114 shorts, 44 metal spacing, 42 end-of-line spacing, 13 cut).

On ae2d028 the delay cells near the ring pins were mostly hold buffers on the
arm inputs, two HB4xp67 in front of each ``arm_data`` bit and ``arm_valid``.
The tree step launches the inputs at 248.7 ps for shift mode, while the arm
registers sit on the trunk's late leaves at about 407 ps.

A shift-mode exception that sign-off rejects
--------------------------------------------

Commits 6016e8c and be15e2a left hold from the functional inputs out of the
shift SDC, since every path from them ends on the ``D`` pin of a scan flop
that takes ``SI`` while ``scan_en`` is 1. A structural check walked every
path on the routed slice with the placed top and found nothing else, and it
failed on six bad netlists. With the tree step no longer launching those
inputs, be15e2a's global route had no overflow. The CI rehearsal then failed
at the top's early sign-off::

   FAIL  constrained  18 of 19 items passed, 89 s
   port_hold: 153 ports are timed against a clock for setup, with hold cut
   (give an asynchronous one a set_max_delay): arm_data[0], arm_data[10], ...

The specification times every port in shift mode from 0 to 5 ns, and
sign-off holds each port timed for setup to its hold check too. The exception
and its check were taken out again, and the tree step launches every input
but ``scan_en`` once more. Hold at these inputs stays a repair task, and the
west end has to make room for it.

A wider west end
----------------

Commit 88efbd7 widened the west end from 10.8 to 15.12 um (die 398.952 um
wide, about 98,990 um2 against the goal of 100,200 um2). Its first stage of
the ``clk_ring`` delay, beside the pin, made the ring earlier (94.2 to
93.3 ps) and stopped the tree step (FLW-0741), so c383499 starts the chain at
the tree's root. With every input but ``scan_en`` launched for shift-mode hold
again::

   clk_ring_delay: stage 13, 293.4 ps, target 300.0 ps
   Shift hold: clk_ring, 151 registers, mean arrival 278.2 ps
   Total          3018646        557536           18.47%             8 /  1 / 254

The tree step put in 188 and 357 hold buffers, and the repair after global
routing 441 more. Of the 195 tracks of overflow in the congestion report, 174
lie within 44 um of the west edge between y = 100 and 140 um, and 21 near
x = 340 um. That window still holds 3,057 cells, 115 of them HB4xp67: the
placer keeps the same cluster at the channel's west mouth, so the extra width
did not spread it. Detailed routing read 15,549 and 2,772 violations after
iterations 0 and 1 (the other tops read 13,221 to 17,414 and 1,966 to 4,209),
and was still running when the session ended.

What failed or went unchecked
-----------------------------

- No top of this record reached a clean route or a sign-off, so
  ``signoff/pending`` keeps record 019's figures, and the clock slew and ring
  output fixes are judged only on the flow's estimate.
- be15e2a's route does not launch the functional inputs in shift mode, so its
  hold there was not repaired. It only shows that the arm and ring inputs'
  hold buffers make the difference between no overflow and 124 tracks.
- The tree step's ring output time is scaled from the slow corner by
  ``clk_core``'s mean arrivals. The fast corner's own figure was not read.
- The west end stays 15.12 um wide in the flow, although the first run at
  that width did not relieve the channel's west mouth. Next, judged at global
  route with every input launched: the arm and ring pins spread along the west
  edge away from the channel's mouth, a lower placement density there, or the
  arm registers off the trunk's late leaves where they talk to no slice.
