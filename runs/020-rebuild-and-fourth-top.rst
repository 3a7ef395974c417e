020: both levels rebuilt, and a fourth top with one root stage
==============================================================

Runs
----

- The build folder was lost with the machine, so ``make top-final`` rebuilt
  the slice from the content of commit 537a10a (unchanged since) at six
  threads, wrote its views one corner to a session, and then built a fourth
  top from commit ac26a72 at eight threads.
- ``signoff run signoff/eqm_slice.toml -j 3 --record`` on the rebuilt slice.
- A CI rehearsal of ``.ci/run`` from a fresh clone of ac26a72 with an empty
  HOME: every step passed in 38 minutes.

The rebuilt slice passes its whole sign-off again (``SIGNOFF PASS``, 28
checks, lock compared): setup +12.3 ps, hold +9.5 ps, 26.219 mW on the
workload, 19,511 cells at synthesis, the same figures as record 019, so the
slice's stages repeat exactly at six threads.

Cause and fix
-------------

Record 019's third top came to 284.5 to 287.2 ps at the regional gates in
flat timing, 31 ps over the trunk's own estimate at the slice pins (254.7 ps
after three root delay stages). The target is now 215 ps, which takes one
stage. Its 70 slew misses at SS lay on long routed nets that placement's
estimate read within the limit, and its setup miss (-9.0 ps at
``arm_data[30]``) came after a route that the flow did not repair on: with
global routing now free of overflow, the flow's own repair after global
routing runs again (``SKIP_INCREMENTAL_REPAIR = 0``, without the last gasp).
For the 67.1 ps of clock slew at TT on one ``clk_dma`` leaf, the tree step now
sizes up the driver of each clock net whose sinks see more than 60 ps at the
slow corner on the estimate.

Fourth top, as far as this run went
-----------------------------------

From the flow's logs of the fourth top (``4_1_cts.log``, ``5_1_grt.log``)::

   Trunk: mean arrival at the slice clock pins 207.4 ps on the trunk's own wire estimate
   Trunk: 1 root delay stages, mean arrival at the slice clock pins 223.4 ps
   Trunk: 56 late clock gates and 50 late leaf nets move onto the trunk, target 407.4 ps
   Clock slew: worst 78.5 ps at the slow corner, 3 drivers over 60 ps, 0 sized up, 3 left

.. list-table::
   :header-rows: 1

   * - Figure (flow, global route parasitics)
     - Third top (da7ddf4)
     - Fourth top (ac26a72)
   * - Root delay stages, estimate at the slice pins
     - 3, 254.7 ps
     - 1, 223.4 ps
   * - Global-route overflow
     - 0 tracks (12:57)
     - 0 tracks (20 s; the repair's two incremental routes after it)
   * - Repair after global routing
     - skipped
     - 122 buffers on 74 nets for slew, 2 buffers and 30 resizes for setup,
       444 hold buffers
   * - Setup, hold after it
     - not repaired there
     - +0.67 ps, +5.04 ps
   * - Slew misses left at global route
     - not read
     - 26 nets, the worst 25% over the limit

Detailed routing of the fourth top started at 15:37 and was still running
(8,543 violations at half of its first iteration) when the session stopped,
so it has no route, ECO, sign-off or flat timing yet.

What failed or went unchecked
-----------------------------

- The clock slew pass found three drivers over 60 ps and sized none: they
  are not among the tree's buffer sizes that it steps through (the trunk's
  ``BUFx16f``/``BUFx24`` ends or cells of other kinds). Which cells they are
  was not read; the third top's miss on the ``clk_dma`` leaf stays open.
- The 26 slew misses that the repair after global routing left were not read
  path by path.
- Shift mode's output hold at the ring outputs and the top's 104.5 ps skew
  (record 019) have no fix in this run.
- Nothing of the fourth top was signed off; ``signoff/pending`` keeps record
  019's figures.
