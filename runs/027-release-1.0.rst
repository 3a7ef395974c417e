027: release 1.0
================

Version 1.0 is commit e5a1026, tagged ``v1.0``. Its figures come from the
databases built by ``make top-final`` at commit 6a56ec9 (record 026), whose
flow inputs e5a1026 leaves unchanged, and from the release runs below.
**Version 1.0 is not signed off**: the top's release run fails on hold and on
its mutant score.

Runs
----

All from a clean clone of e5a1026 under ``/work``, with the build folder of
record 026 linked in. ``make -n top-final`` in the clone lists no stage to
rerun, since every stage's stamp matches the content of its inputs.

- ``make handoff`` and ``make handoff-check`` (three threads).
- ``signoff run signoff/eqm_top.toml --release -j 8``: ``SIGNOFF FAIL eqm_top
  (not signed off): 28 passed; failed: mutants, slack``. The lock (2 of 2
  items) and the record check (33 of 33 figures against ``runs/signoff.csv``)
  pass; with the release bars the pending rows ``eqm_top:slack`` and
  ``eqm_top:mutants:all`` count as failures.
- ``signoff run signoff/eqm_slice.toml --release -j 3 --out
  build/release/eqm_slice``: ``SIGNOFF PASS eqm_slice: 29 passed``, the lock
  and the record check (32 of 32 figures) among them. Its own folder keeps
  the slice's ``--record`` run under ``build/signoff``, which the top's levels
  check reads, from being rewritten while the top's run is in progress.

Top, what fails
---------------

From the release run, the same as record 026's ``--record`` run::

   fail hold/func/FF: -0.000431 ns, u_msix.slot_deadline[1][11]$_DFFE_PP_/QN to u_msix.slot_expired[1]$_SDFF_PP0_/D; 1 of 12831 endpoints
   fail hold/shift/FF: -0.025847 ns, rst_dma_n to u_reset.u_dma_in_core_sync.stage1$_DFF_P_/D; 10 of 12430 endpoints
   fail all: 76.667 % (at least 85), 23 of 30 caught

Hand-off views
--------------

``make handoff`` wrote every view of both levels into ``build/handoff``: the
slice's GDS, LEF, netlist, Liberty and SPEF per corner, the top's GDS with the
slices merged in, LEF, netlist and SPEF per corner, and stand-alone SDC copies
of both modes at each corner. The top's copies carry the mean arrivals as
numbers: clk_core 393.0 / 296.2 / 244.8 ps, clk_dma 232.7 / 173.1 / 141.5 ps
and clk_ring 280.4 / 210.5 / 172.7 ps at SS / TT / FF. ``make handoff-check``
timed the views in clean sessions:

.. list-table:: Hand-off check against sign-off (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup, views
     - Hold, views
     - Sign-off
   * - top, func, slow
     - 0.1
     - 28.4
     - setup +0.13
   * - top, func, fast
     - 233.2
     - -0.4
     - hold -0.4
   * - top, shift, slow
     - 4142.8
     - 43.7
     - hold -4.5
   * - top, shift, fast
     - 4330.6
     - -8.2
     - hold -25.8
   * - slice, func, slow / fast
     - 12.3 / 198.6
     - 45.6 / 9.5
     - setup +12.3, hold +9.5

The functional figures equal sign-off's. In shift mode the copies count from
the mean arrival itself and sign-off from the register nearest it (record
023), so the views read hold 48 ps better at SS and 18 ps better at FF; the
views' -8.2 ps at FF is at the completion valid ports.

Figures of the release
----------------------

Per-tap trunk latencies and the idle-to-load power come from record 026's
second top, the best routed database, which is not signed off: root to the
eight regional gates 239.7 to 246.3 ps at SS (spread 6.7), 182.7 to 188.4 ps at
TT, 152.6 to 158.0 ps at FF; idle-to-load standard-cell power 11.88% (idle
9.587 mW from 714.5 to 10714.5 ns, workload 80.684 mW from 46817.5 to 60318.1
ns). The README's table gives every target.

What went unchecked
-------------------

- ``make signoff`` was not run whole from the clean checkout; its parts were:
  the hand-off (above), both release runs, and the own scripts of record 026
  on the same databases.
- The CI of e5a1026 was not rehearsed on its own. A rehearsal of 4b21009,
  which adds only documents and the gap scripts' shared procedure to it, from
  a fresh clone with an empty HOME: ``CI: every step passed``.
