021: shift-mode hold at the west end, and three tops that crowd it
=================================================================

Runs
----

- The build folder was lost again, so ``make top-final`` rebuilt the slice
  from the content of commit 537a10a at six threads (the same content and
  figures as records 019 and 020), then built tops from three commits at eight
  threads, each from the tree step on: 6016e8c, f1e4ccd and ae2d028 (the last
  from synthesis, since its settings changed).
- ``signoff run signoff/eqm_slice.toml -j 3 --record`` and
  ``signoff run signoff/eqm_slice.toml -j 3 --release`` on the rebuilt slice.
- ``scripts/shift_inputs.sh`` on the routed slice with the placed top, and on
  five bad inputs.

The slice passes both runs: ``SIGNOFF PASS eqm_slice: 28 passed`` in the
whole run and ``29 passed`` with the release bars, setup +12.3 ps, hold
+9.5 ps, 26.219 mW.

Cause and fix
-------------

Record 019's third top missed shift-mode hold at the ring outputs (-45.1 ps
at FF in sign-off, -103.2 ps at SS in flat timing, whose mean arrival counts
the slices' registers) and at the completion inputs (-16.7 ps at FF on 132
slice pins). Two fixes went in with 6016e8c:

- The completion inputs reach only the intake's scan flops, which take
  ``SI`` while ``scan_en`` is 1, so the shift SDC leaves their hold out. The
  argument is in the constraints document (shift mode), and
  ``scripts/shift_inputs.sh`` checks it on the final netlists. It walks every
  path from ``cpl*_valid``, ``cpl*_data*`` and ``cpl*_wake``, and passes only
  if every endpoint is the ``D`` pin of an ``SDFH`` flop whose ``SE`` comes from
  ``scan_en`` through buffers. It runs in ``scripts/signoff.sh``.
- The tree step holds the ring outputs, for hold alone, to the slices'
  registers' mean arrival (``shift_hold.tcl``).

The second fix crowded the west end. The ring pins sit at the middle of the
west edge, where the ring node, the management stages and the arm inputs
already fill the rows, and the delay cells went beside them::

   Shift hold: clk_ring, 151 registers, mean arrival 81.6 ps
   Shift hold: the slices' registers' mean arrival 440.9 ps, 18 outputs held to 460.9 ps
   Total          2883190        552856           19.18%            14 /  5 / 1046

A virtual clock has one latency at both corners, so the slow corner's 460.9 ps
held the fast corner's outputs too. Commit f1e4ccd scaled the time to the fast
corner (293.2 ps, scale 0.620) and stopped launching the completion inputs for
hold in the tree step. Commit ae2d028 then put 14 delay buffers between the
``clk_ring`` pin and its tree, which lifted the ring registers to 275.6 ps
(after legalization) against a target of 300 ps, so that the outputs need
little delay.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Record 020's top (ac26a72)
     - 6016e8c
     - f1e4ccd
     - ae2d028
   * - Ring outputs held to
     - not held
     - 460.9 ps
     - 293.2 ps (fast)
     - 293.2 ps (fast)
   * - ``clk_ring`` registers' mean arrival, SS
     - not read
     - 81.6 ps
     - 81.6 ps
     - 275.6 ps
   * - Hold buffers, tree step (second repair)
     - not read
     - 485
     - 295
     - 245
   * - HB4xp67 within 40 um of the ring pins
     - not read
     - 205 of 3,124 cells
     - 139 of 3,034
     - 118 of 3,012
   * - Global-route overflow
     - 0 tracks
     - 1,046 (935 of them within 20 um of the west edge, y 100 to 140 um)
     - 203 (153 there)
     - 124 (70 there)
   * - Detailed routing
     - stopped at the session's end
     - 17,414, 4,209, 3,396, 2,620, 2,600, 2,585, 2,520 after iterations 0 to 6; stopped
     - 13,221, 1,966, 1,243, 487, 449, 439, 427, 423, 421, 365 after iterations 0 to 9; stopped
     - see below

On f1e4ccd every one of the 365 violations after the tenth iteration lay
within 20 um of the west edge between y = 100 and 140 um (151 end-of-line
keep-out, 114 shorts, 44 metal spacing, 42 end-of-line spacing, 13 cut). The
clock slew pass (6016e8c) now sizes any buffer, inverter or clock gate by its
family: it sized three drivers, then one, and left the worst clock pin at
59.7 ps at SS on the placement estimate.

On ae2d028 the 118 delay cells near the ring pins are mostly hold buffers on
the arm inputs (two HB4xp67 in front of each ``arm_data`` bit and
``arm_valid``), which the tree step launches at 248.7 ps for shift mode while
their registers sit on the trunk's late leaves at about 407 ps. These reach
only scan flops as well, so the shift-mode exception and its check now cover
every functional input (not the resets, ``scan_in`` or ``scan_en``), and the
tree step launches only the scan inputs and the resets for hold. No top has
been built with that change yet.

Check on bad inputs
-------------------

``scripts/shift_inputs.sh`` on the routed slice's netlist and the placed top
(the sign-off netlists did not exist yet), over every functional input::

   cpl0: 130 ports (114 unused), 29 endpoints: 26 scan D, 3 unloaded output
   arm: 33 ports (3 unused), 30 endpoints: 30 scan D
   eqe_credit: 1 ports (0 unused), 1 endpoints: 1 scan D
   msix_ack: 1 ports (0 unused), 2 endpoints: 2 scan D
   ring_in: 17 ports (0 unused), 17 endpoints: 17 scan D
   SHIFT INPUTS PASS

Each of the eight completion groups gives the same line as ``cpl0``. The 114 unused ports are
``cpl*_data`` bits 127 to 14, and the three unloaded outputs are the top's
port buffers on bits 9 to 11, which drive slice pins the slice leaves
unconnected. On bad copies, each run exited 1. The rows on the two slice copies with
``SE`` tied off, the unknown pin and the missing netlist ran on the check's
first version, which walked the completion inputs alone; the other two ran on
the current one.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - top netlist, the arm register ``u_arm_dist.bus_valid[0]`` with its ``SE`` tied to 1
     - ``SHIFT INPUTS FAIL: 1 endpoints are not scan D pins on scan_en``
   * - top netlist, ``u_slice3`` with ``scan_en`` tied to 1
     - ``SHIFT INPUTS FAIL: 26 endpoints are not scan D pins on scan_en``
   * - slice netlist, ``u_intake.cpl_ready`` a ``DFFHQNx1``
     - ``SHIFT INPUTS FAIL: 8 endpoints are not scan D pins on scan_en``
   * - slice netlist, one entry flop's ``SE`` on a ``TIEHIx1``
     - ``SHIFT INPUTS FAIL: 8 endpoints are not scan D pins on scan_en``
   * - slice netlist with an unknown pin
     - ``SHIFT INPUTS FAIL: 8 unexpected lines in .../sta.log``
   * - no final top netlist
     - ``SHIFT INPUTS FAIL: no top netlist .../build/signoff/eqm_top/layout/final.v``

What failed or went unchecked
-----------------------------

- No top of this record was signed off, so ``signoff/pending`` keeps record
  019's figures, and the clock slew and ring output fixes are judged only on
  the flow's estimate.
- The tree step's ring output time is scaled from the slow corner by
  ``clk_core``'s mean arrivals; the fast corner's own figure was not read.
- ``scripts/shift_inputs.sh`` has not run on final netlists of a top, and its
  exception has not yet been seen in a sign-off run.
