Runs
====

Each row is one flow run that decided something; its record has the tool's
lines, the cause and the fix. Up to run 009, timing is at placement: slow
corner for setup, ideal clocks, placement parasitics, 5% derates and the SDC's
uncertainty, and hold is the worst over the corners that the run loaded, before
any hold repair. From run 010 on, a routed run's timing is sign-off's, or the
flow's own extraction where the row says so. The overflow is global placement's
routing estimate (RUDY) for placed runs, and global routing's for routed ones.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001 <001-slice-first-placement>`
     - Slice, 110.16 um wide
     - Placed
     - -29.2
     - -671.5
     - -16.4 (slow only)
     - 7.1
     - not routed
     - 4,149
   * - :doc:`002 <002-synthesis-mapping>`
     - Slice, stock mapping
     - Placed
     - -278.4
     - -25,915
     - -17.6 (slow only)
     - 8.2
     - not routed
     - 4,185
   * - :doc:`003 <003-top-first-placement>` attempt 1
     - Top
     - Global placement, no convergence
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`003 <003-top-first-placement>` attempt 2
     - Top
     - Global placement, diverged
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`003 <003-top-first-placement>` attempt 3
     - Top
     - Placed
     - -329.2
     - -4,432
     - -0.9
     - 1,141
     - not routed
     - 5,784
   * - :doc:`005 <005-slice-placement>`
     - Slice, 108.0 um wide
     - Placed
     - -7.6
     - -175.3
     - -25.1
     - 5.1
     - not routed
     - 4,154
   * - :doc:`006 <006-scan-enable-and-depth>`
     - Slice, ``EVQ_DEPTH`` 10, 95.47 um wide
     - Placed
     - -4.4
     - -4.4
     - -28.6
     - 5.0
     - not routed
     - 3,392
   * - :doc:`007 <007-top-placement>` attempts 1 and 2
     - Top, fence over the west end
     - Detailed placement failed (DPL-0036)
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`007 <007-top-placement>` attempt 3
     - Top, 432.11 um wide
     - Global placement diverged (GPL-0305)
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`007 <007-top-placement>` attempt 4
     - Top, 438.10 um wide
     - Placed
     - -318.2
     - -9,156
     - -5.0
     - not estimated
     - not routed
     - 5,962
   * - :doc:`009 <009-top-management-bus>` attempt 1
     - Top, management bus in three stages
     - Placed
     - -117.9
     - -8,082
     - -6.8
     - not estimated
     - not routed
     - not read
   * - :doc:`009 <009-top-management-bus>` attempt 2
     - Top, MSI-X request decoded in the east column
     - Placed
     - -15.2
     - -20.1
     - -1.4
     - not estimated
     - not routed
     - 6,115

   * - :doc:`010 <010-slice-clock-tree>` attempt 1
     - Slice, stock tree
     - Clock tree
     - -40.8 (flow)
     -
     - -40.8 (flow)
     -
     - not routed
     -
   * - :doc:`010 <010-slice-clock-tree>` routed run
     - Slice, gate at the pin, SLVT tree
     - GDS
     - -9.5 (flow)
     - -12.9 (flow)
     - +19.6 (flow, slow)
     - 0
     - 0 (router)
     - not read
   * - :doc:`011 <011-top-clock-tree-and-pin-access>` attempt 1
     - Top, trunk and branch
     - Clock tree, detailed placement failed
     -
     -
     - -72.5 before repair
     -
     - not routed
     -
   * - :doc:`011 <011-top-clock-tree-and-pin-access>` attempt 2
     - Top, balanced levels, hold margin 5 ps
     - Pin access failed (DRT-0073)
     -
     -
     - -123.6 before repair
     -
     - not routed
     -
   * - :doc:`012 <012-slice-signoff>` run 2
     - Slice, threshold-swap ECO
     - Sign-off, FAIL
     - +10.1
     - 0
     - +5.3
     - 0
     - 8,115 router markers
     - 3,656
   * - :doc:`012 <012-slice-signoff>` run 3
     - Slice, ring pins on M6, repair margins
     - Sign-off, PASS
     - +1.3
     - 0
     - +8.4
     - 0
     - 0
     - 3,659
   * - :doc:`013 <013-top-global-route>`
     - Top on the signed-off slice, ring pins on M6
     - Global route, stopped with overflow
     -
     -
     - -61.8 before repair
     - 2,038 tracks in the channel, 28,364 over the slices
     - not routed
     - not read
   * - :doc:`014 <014-top-channel>` start
     - Top on the placed slice's views, design at 395aa91
     - Global route, five rounds
     -
     -
     -
     - 100,279 tracks
     - not routed
     - not read
   * - :doc:`014 <014-top-channel>` last step
     - Top on the placed slice's views, 16-bit management bus round the slices, ring node logic fenced, M4 to M7 derated 10%
     - Global route, five rounds
     -
     -
     -
     - 7,970 tracks
     - not routed
     - not read

   * - :doc:`015 <015-top-first-route>`
     - Slice rebuilt bit for bit, sign-off recorded again
     - Sign-off, PASS
     - +1.3
     - 0
     - +8.4
     - 0
     - 0
     - 3,659
   * - :doc:`015 <015-top-first-route>`
     - Top on the routed slice, late leaves on the trunk, three global-route rounds
     - Global route; detailed route not finished
     -
     -
     - before repair: 1,553 endpoints, 4,008 hold buffers
     - 23,926 tracks
     - not finished
     - not read

   * - :doc:`016 <016-top-clock-balance>`
     - Top: late clock gates and leaves on common delay chains from the trunk, ten global-route rounds
     - Global route
     -
     -
     - before repair: 1,016 endpoints, 2,051 hold buffers
     - 14,680 tracks
     - not routed
     - not read
   * - :doc:`016 <016-top-clock-balance>`
     - Top routed, detailed routing stopped after two iterations, ECO swaps, GDS
     - GDS; whole sign-off run, SIGNOFF FAIL
     - -103.4 (sign-off, func SS)
     - -1,294.7 (flow)
     - -157.2 (sign-off, func FF)
     - 14,680 tracks
     - 35,590 (router)
     - not read
   * - :doc:`017 <017-channel-lanes>`
     - Slice rebuilt with the event pins spread
     - GDS, ``SIGNOFF PASS``
     - +10.1 (sign-off, SS)
     - 0.0 (sign-off)
     - +5.2 (sign-off)
     - 0 tracks
     - 0 (router)
     - 3,633.2
   * - :doc:`017 <017-channel-lanes>`
     - Top: bus lanes facing each other, clock lines, against the rebuilt slice's pins
     - Global route; detailed routing stopped at the session's end
     - -1,068.4 (flow, scan enable paths)
     - -2,080,022 (flow)
     - before repair: 1,259 endpoints, 2,433 hold buffers
     - 1,783 tracks
     - 2,005 after the ninth iteration, stopped (router)
     - not read
   * - :doc:`017 <017-channel-lanes>`
     - Top: as above against the rebuilt slice's views, hold repair with delay cells
     - Global route
     -
     -
     - before repair: 1,153 endpoints, 1,187 delay cells
     - 2,010 tracks
     - not routed
     - not read
   * - :doc:`018 <018-event-path>`
     - Slice with 35-bit events, 84.024 um wide
     - GDS, ``SIGNOFF PASS``
     - +10.1 (sign-off, SS)
     - 0.0 (sign-off)
     - +11.8 (sign-off)
     - 0 tracks
     - 0 (router, five iterations)
     - 2,751.2
   * - :doc:`018 <018-event-path>`
     - Top with 35-bit events, die 390.312 um wide
     - Detailed route stopped: 13,287 violations after the first iteration, 77 after the eleventh and twelfth, all at the channel's west mouth
     - -17.7 (flow, after the tree)
     -
     - before repair: 617 endpoints, 614 hold buffers
     - 112 tracks, all at the west end
     - 77 (router), stopped
     - not read
   * - :doc:`019 <019-first-clean-top-route>`
     - Slice with SRAM clock leaves, 84.024 um wide
     - GDS, ``SIGNOFF PASS``
     - +12.3 (sign-off, SS)
     - 0.0 (sign-off)
     - +9.5 (sign-off)
     - 0 tracks
     - 0 (router)
     - 2,732.0
   * - :doc:`019 <019-first-clean-top-route>`
     - Top with 35-bit events, die 394.632 um wide (record 018's second top)
     - GDS, ``SIGNOFF FAIL``, 19 checks passed
     - setup met (sign-off, every mode and corner)
     - 0.0 (sign-off, setup)
     - -8.7 (func, FF), -117.3 (shift, SS)
     - 0 tracks
     - 0 (router, seven iterations), deck clean; one open net (``clk_core``)
     - not read
   * - :doc:`021 <021-west-end-crowding>`
     - Top, ring outputs held in shift mode (6016e8c, f1e4ccd, ae2d028, be15e2a, c383499)
     - Detailed routing, stopped
     - not read
     - not read
     - not read
     - 1,046, 203, 124, 0 (without the inputs' shift hold) and 254 tracks
     - 2,520, 365 and 557 violations when stopped
     - not read
   * - :doc:`022 <022-channel-mouths-and-clean-route>`
     - Top, both channel mouths kept clear (4aa1a7e, adf9e24)
     - GDS, ``SIGNOFF FAIL`` (drc), 24 checks passed
     - -19.8 (sign-off, SS)
     - -55.4 (sign-off, SS)
     - -24.5 (func, FF), -30.5 (shift, FF)
     - 178 tracks (4aa1a7e), 0 (adf9e24)
     - 0 (router, 20 iterations)
     - not read
   * - :doc:`023 <023-top-eco-stage>`
     - Top with a split clock leaf (a856895), then the ECO stage
     - GDS; sign-off's groups before the ECO: clocks pass, slack and electrical fail
     - -20.7 (sign-off, SS, before the ECO)
     - -189.6 (sign-off, SS, before the ECO)
     - -30.2 (func and shift, FF, before the ECO)
     - 0
     - 0 (router, 20 iterations); 2,093 after the ECO's route (64 iterations)
     - not read
   * - :doc:`024 <024-earlier-gated-branches>`
     - Top, gated groups fed earlier, long nets split (2ff945c)
     - GDS, ``SIGNOFF FAIL`` (routing, drc: trunk width and spacing), 23 checks passed
     - -6.7 (sign-off, SS)
     - -10.5 (sign-off, SS)
     - -18.0 (func, FF), -23.5 (shift, FF)
     - 0
     - 0 (router, 20 iterations); 28 deck markers and 2 routing-check markers on the trunk
     - 4,700.7 (sign-off)
   * - :doc:`025 <025-trunk-width-and-gaps>`
     - Top, trunk at 0.16 um on M6 and M7, slice gaps blocked on M2 to M4 (ebb4dad)
     - GDS, ``SIGNOFF FAIL`` (drc: its pending row, now removed), 24 checks passed
     - -16.5 (sign-off, SS)
     - -134.8 (sign-off, SS)
     - met in func; -14.3 (shift, FF)
     - 0
     - 0 (router, 20 iterations); deck clean on its windows; 50 routing-check markers beside the trunk
     - 4,661.5 (sign-off)
   * - :doc:`026 <026-trunk-rule-and-register-files>`
     - Top, minimum-width trunk, register files' clocks balanced (9103430)
     - GDS, ``SIGNOFF FAIL`` (routing: its pending row, now removed), 25 checks passed
     - -51.7 (sign-off, SS)
     - -1,099 (sign-off, SS)
     - -0.04 (func and shift, FF)
     - 0
     - 0 (router); routing check and deck clean
     - 4,651.4 (sign-off)
   * - :doc:`026 <026-trunk-rule-and-register-files>`
     - Top, exact shift launches, repeaters beside the gaps (6a56ec9)
     - GDS, ``SIGNOFF FAIL`` (routing and electrical: their pending rows, now removed), 25 checks passed
     - +0.13 (sign-off, SS)
     - 0
     - -0.4 (func, FF); -25.8 (shift, FF)
     - 0
     - 0 (router); routing check and deck clean
     - 4,647.6 (sign-off)
   * - :doc:`028 <028-port-hold-and-clk-dma-balance>`
     - Slice, completion inputs repaired against an earlier launch (54b896a)
     - GDS, ``SIGNOFF PASS``, 28 checks passed
     - +13.7 (sign-off, SS)
     - 0
     - +12.3
     - 0
     - 0 (router); deck clean on its windows
     - 2,739 (sign-off)
   * - :doc:`028 <028-port-hold-and-clk-dma-balance>`
     - Top, fast reset launch, clk_dma gates delayed, hold swaps ahead of fill (54b896a)
     - Detailed route, stopped in the fill stage (ORD-2018)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
   * - :doc:`028 <028-port-hold-and-clk-dma-balance>`
     - Top, the reset launch without a reference pin (c12c072)
     - GDS, ``SIGNOFF FAIL`` (slack: its pending row, now removed; mutants: ``tool:`` row), 27 checks passed; ``--only slack`` passes
     - +3.97 (sign-off, SS)
     - 0
     - +1.91 (shift, FF)
     - 0
     - 0 (router); routing check and deck clean
     - 4,636.5 (sign-off)
   * - :doc:`029 <029-rebuild-and-flow-uncertainty>`
     - Slice, rebuilt on a new machine (d416a39)
     - GDS, ``SIGNOFF PASS``, 29 checks passed
     - +13.7 (sign-off, SS)
     - 0
     - +12.3
     - 0
     - 0 (router); deck clean on its windows
     - 2,739 (sign-off)
   * - :doc:`029 <029-rebuild-and-flow-uncertainty>`
     - Top, rebuilt on a new machine (d416a39)
     - GDS, ``SIGNOFF FAIL`` (slack; mutants: ``tool:`` row), 28 checks passed
     - -0.33 (sign-off, SS)
     - -0.33
     - -0.38 (shift, FF)
     - 0
     - 0 (router); routing check and deck clean
     - 4,636.5 (sign-off)
   * - :doc:`029 <029-rebuild-and-flow-uncertainty>`
     - Top, setup uncertainty kept at SRAM pins, shift register per corner (96303d9)
     - GDS, ``SIGNOFF OPEN`` (mutants: ``tool:`` row), 28 checks passed
     - +28.98 (sign-off, SS)
     - 0
     - +1.05 (shift, FF)
     - 0
     - 0 (router); routing check and deck clean
     - 4,635.6 (sign-off)

Cell counts at the first synthesis are in :doc:`004 <004-cell-counts>`, and the
checks' runs on bad inputs in :doc:`008 <008-check-scripts>`.

Record :doc:`020 <020-rebuild-and-fourth-top>` rebuilt both levels after the build folder was lost; its fourth top did not reach detailed routing's end.

Record :doc:`027 <027-release-1.0>` is the release run of version 1.0 (commit e5a1026, tag ``v1.0``) on record 026's second top.
