018: events without the completion record
=========================================

Cause
-----

Records 013 to 017 fought the top's middle channel and left 1,783 tracks of
global-route overflow and a detailed route that stalled at about 2,000
violations. The cause was the event itself: it carried the whole 128-bit
completion record into the EQE, so the record was 128 of the event bus's 166
lanes, 2,048 of the 2,608 entry flops at the taps and 1,280 flops of each
slice's event queue (design review A).

Fix
---

The EQE now names the global CQ, the event type, the EQ and the CQ producer
index, and the host reads the completion from its CQ. The slice takes the
record's bits 13:0, its event port is 35 bits and the top's event bus 38. The
change was reviewed before its RTL was written (design review N1 to N7); the
review added the rule that the transport engine issues its CQE write ahead of
the completion, power-of-two CQ sizes, and a 14-bit slice completion port. The
RTL is commit 08200c8, and the bench and model followed in f9cb1e9.

``EVQ_DEPTH`` was set from the flow's first synthesis of the slice:

.. list-table::
   :header-rows: 1

   * - ``EVQ_DEPTH``
     - 8
     - 16
     - 24
     - 32
   * - Slice cells (flow synthesis)
     - 14,639
     - 16,307
     - 17,967
     - 19,517
   * - Flops
     - 2,040
     - 2,322
     - 2,604
     - 2,884

Depth 32 comes nearest the estimate of 20,000 cells and holds one completion per
slice-cycle in the ``workload`` run. The top's own cells at its first synthesis
are 26,013 (32,589 in record 004). The slice's content at the start of placement
is 5,236.9 um2 (2,706.4 of cells, 2,528.1 of macros), so its core at 56% is
1,516 sites (81.864 um) wide beside the 114.21 um flank columns.

Results
-------

Built from commit 08200c8 at eight threads (slice) and the same commit with
``EQM_EAST_COLUMN`` at 38 um (top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 017
     - Record 018
   * - Slice die (um)
     - 95.472 x 116.37 (11,110 um2)
     - 84.024 x 116.37 (9,778 um2)
   * - Slice utilization, floorplan / placed
     - 55.9% / 55.4%
     - 55.99% / 55.39%
   * - Slice hold endpoints / hold buffers after the tree
     - 796 / 673
     - 294 / 314
   * - Slice detailed route, iterations to zero
     - 7
     - 5 (7,642 after the first)
   * - Slice setup after the ECO (SS, flow)
     - +10.1 ps
     - +10.12 ps
   * - Top die (um)
     - 438.10 x 248.13 (108,706 um2)
     - 390.312 x 248.13 (96,848 um2)
   * - Die utilization at the floorplan
     - 51.6%
     - 50.2%
   * - Top hold endpoints / hold buffers after the tree
     - 1,153 / 1,187
     - 617 / 614
   * - Trunk mean arrival at the slice pins (placement estimate)
     - 258.0 ps
     - 233.4 ps
   * - Top global-route overflow (tracks)
     - 1,783 (trial), 2,010 (current flow)
     - 112

The 112 tracks left by global routing all lie at the west end (x below 20 um,
y 100 to 140 um), where the ring node's fence, the ring ports and the clock root
share 6.48 um; the middle channel has none::

   Total          2706222        554353           20.48%             7 /  5 / 112

Detailed routing (eight threads) went 13,287, 2,793, 2,146, 742, 552, 430, 371,
343, 314, 281, 166, 93 and 77 violations, and stayed at 77, so it was stopped
after two hours. Of the 134 violations in the router's report after its tenth
iteration, 129 lie at the channel's west mouth (x 5 to 15 um, y 115 to 130 um),
on the west end's nets into the channel (the management bus's ``west_beat``,
the ring node's outputs)::

   [INFO DRT-0199]   Number of violations = 77.

The west end is therefore widened to 10.8 um in the next build.

The slice built from 08200c8 passes ``signoff run signoff/eqm_slice.toml``
whole (``SIGNOFF PASS``, 28 checks, figures in ``runs/signoff.csv``): setup
+10.1 ps and hold +11.8 ps at SS, port skew 49.3 ps against 50, 26.23 mW on the
workload, IR drop 0.156% on VDD and 0.146% on VSS, mutants 26 of 30 and 16 of
20, line coverage 99.66%.

Idle power
----------

The review's finding N1 held. ``scripts/idle_power.sh --dev`` on both levels
after the tree (placement parasitics, typical corner) read 15.49%. Of the top's
10.54 mW in idle, the clock network took 5.65 mW, the MSI-X unit's flops 1.91
and the EQE output's 0.82: their 1,024 flag flops and 832 row and beat flops
were clocked every ``clk_dma`` cycle behind hold muxes. Commit bae0a72 puts them
behind clock gates that open only for a change.

.. list-table::
   :header-rows: 1

   * - mW (typical)
     - 08200c8 idle
     - 08200c8 load
     - bae0a72 idle
     - bae0a72 load
   * - Slice (u_slice0)
     - 0.293
     - 8.859
     - 0.293
     - 8.859
   * - Top, own cells
     - 10.537
     - 12.305
     - 7.366
     - 10.219
   * - Block
     - 12.882
     - 83.180
     - 9.711
     - 81.094
   * - Ratio
     - 15.49%
     -
     - 11.98%
     -

The bae0a72 top was built through the tree at four threads only for this
figure and was not routed.

Flow changes tried on record 017's databases
--------------------------------------------

These came after this record's build started, so its routed top does not have
them. Each was tried on record 017's slice or top and is in the flow from
commits df8a149 and afbe7c0 (design review B to E).

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Before
     - After
   * - Chains in clock-leaf order (B), slice
     - hold endpoints before repair, of them scan inputs
     - 796, 186
     - 360, 25
   * - Chains in clock-leaf order (B), top tree step
     - hold endpoints, delay cells
     - 1,153, 1,187
     - 520, 521
   * - SRAM clock pins on their own leaves (D), routed slice
     - skew over flops and SRAM pins
     - 95.7 ps
     - 23.0 ps
   * - Trunk routed first (C), at global route
     - arrival at the slices' clock pins, spread
     - 295.9 to 308.7 ps, 12.9 ps
     - 247.0 to 248.8 ps, 1.8 ps
   * - Straps into the east column's gaps (E), record 016's top
     - signoff's drop, VDD and VSS
     - 2.10%, 2.51%
     - 2.09%, 2.04%

With the gap rows fed (the gap buffers fell from 14.7 mV to 0.5 mV), the top's
drop was set by the FIFO macros' own feed, since only one M7 pair crosses each
8.36 um FIFO bank. M6 stripes at 2.7 um over every east-column macro, tied to
the M7 straps, took signoff's figure on the same database (grid rebuilt on a
copy) from 2.09% to 1.29% on VDD and from 2.04% to 1.54% on VSS, and the macros'
worst from 14.6 to 5.4 mV. The worst is now the cells just west of the FIFO
halos (x 427.5 um), which the top grid feeds, so E is not closed. The new
stripes were added to a routed database here, where seven signal vias of the
east ports landed on them; a build routes around them, which has not been run.

Second top build
----------------

A second top was built from commit afbe7c0 (the RTL frozen at bae0a72 and every
flow change above) with the west end at 10.8 um (commit 8268c97), through
placement and the tree at four threads and the route at eight, against the same
slice. Its die is 394.632 x 248.13 um and the die utilization 49.6% at the
floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - First top build
     - Second top build
   * - Hold endpoints before repair (of them scan inputs)
     - 617
     - 287 (44)
   * - Hold buffers after the tree
     - 614
     - 331
   * - Leaf changes along the four top chains
     - 911, 972, 1,555, 69 (stitched order)
     - 110, 118, 92, 15
   * - Setup after the tree's repair (flow, SS)
     - -17.7 ps
     - +2.1 ps
   * - Global-route overflow
     - 112 tracks
     - 0 tracks
   * - Trunk arrival at the slices' clock pins, placement estimate
     - 233.4 ps (mean)
     - 238.5 to 241.7 ps
   * - Same, trunk wires routed and extracted, at global route
     -
     - 204.6 to 206.8 ps, spread 2.1 ps

::

   Total          2892922        543795           18.80%             0 /  0 /  0

With the trunk routed first on its wide rule it is now faster than the 220 ps
that the specification asks as the least root-to-gate latency, by about 14 ps
at the slices' pins, because the tree step still balances against the
placement estimate. The trunk needs one more delay stage at its root and the
top's branch a target taken from the trunk's routed delay. The second top's
detailed route had 12,336 violations after its first iteration (26 minutes) and
ended with the session, so it has no result.

What failed or was not run
--------------------------

The top's mutant score fell to 23 of 30 on the new RTL. The two new survivors
change no port: bit 7 of the read data of the EQE FIFO's second macro, whose
lanes now hold zeros in both rows of an EQE, and the reset value of
``u_collect``'s ``evq_ready``, which acts only while the tap and its slices are
in reset together. signoff does not try its equivalence proof at the top's size.
The gate-closing and bank-read checkers catch four of the seven survivors in
``tb/run_watched.sh``, which signoff's bench cannot carry because a bench may not
reach inside the design.
