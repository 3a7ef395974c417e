017: event pins spread and bus lanes facing each other
=======================================================

Record 016's top left 14,680 tracks of overflow after global routing and
35,590 violations after two iterations of detailed routing, most of them at
the taps in the middle channel. This run found why the nets at a tap run east
and west, changed the slice's pin plan and the event bus's lane order, and
took both levels through routing again.

Where the tap's nets went
-------------------------

Read from record 016's ``5_1_grt.odb`` (``x`` in um, top coordinates): each
slice's 163 event pins stood in 23.5 um at the middle of its inner edge, and
the 326 buffer registers that take them (``u_collect.g_receiver[s].g_entry``)
spread over about 60 um of the channel, 10th to 90th percentile::

    slice 0 pins  45.7 to  69.1   its entries 40.0 to 83.5
    slice 7 pins  40.4 to  63.9   its entries 39.2 to 83.5
    bus stage 1 registers          91.7 to 133.8

Two things made the tap's nets run along the channel:

* A tap holds 652 entry registers, 166 bus stage registers and their
  multiplexers, which need about 50 um of the channel's 31 rows, so the placer
  spreads them over twice the width of the pins, and every pin's net runs
  sideways to its register.
* The south slices stand rotated by 180 degrees. A north slice's bit ``i``
  and the facing south slice's bit ``i``, which the bus stage ORs together,
  lie mirrored about the slice's centre: up to 23.5 um apart, and the pin
  row's centre was 2.6 um off the slice's centre, so every such pair crossed
  the tap's centre line.

Changes
-------

* Slice pin plan (``flow/scripts/slice_pins.tcl``): the event port's bits at
  six M5 tracks (``EQM_EVENT_PIN_PITCH = 0.288``), bit ``i`` at the slice's
  centre plus ``(i - 81)`` pitches, over 46.7 um between the timer banks'
  halos; the clock pin half a pitch east of the centre; the other 36 inner
  ports in a row west of the event bits. In the south row, bit ``162 - i``
  then lies on the north slice's bit ``i``.
* Event bus (``rtl/eqm_collect.sv``): a south slice's word goes on the bus
  with its 163 entry bits reversed, so that each bus lane ORs two pins that
  face each other, and the bus output turns the word round again when its
  slice number is 4 or more. The producer's input is unchanged. The top's
  bench passes (``tests/units/top_core``: ``tb_events`` 0.438 events per
  cycle, as before), and with the second turn left out ``tb_events`` fails
  (``EQE for unknown event``, wrong rows). This is an RTL change after the
  freeze, for the reason above (design review R6).
* Scan outputs (``flow/scripts/scan_stitch.tcl``): each ``scan_out`` gets a
  ``BUFx4f_ASAP7_75t_R`` of its own at the port when the chains are stitched.
  The stitch used to connect the port straight to the last flop, so
  ``scan_out[35]``, whose chain ends on ``u_ring_node.u_acknowledge_sync.q``,
  had no port buffer (sign-off's ``port_buffers`` item in record 016).
* Clock lines (``flow/scripts/top_trunk.tcl``): the repeated lines of
  ``BUFx16f_ASAP7_75t_SL`` to the port strips and the east column, from
  record 016's trial, are now in the flow.

Placement
---------

Nets with pins on both sides of a cut through the channel, on the placed top
(``3_place.odb``)::

    Cut at x (um)     160   170   260   270   350   365
    Record 016        491   479   556   537   504   497
    This run          360   367   417   420   423   429

The slices' pins now stand at 31.5 to 78.1 um (slices 0 and 7) and the
north slices' entries in the channel's upper half (y 121 to 128 um), the south
slices' in the lower half (y 120 to 124 um). The event bus's own 166 lanes
and their repeaters are most of what crosses a cut now.

The slice
---------

The slice was rebuilt from synthesis with the new pin plan (eight threads,
``OR_SEED=1``); nothing else in it changed. Hold repair after its tree put in
673 buffers (796 endpoints), global routing had no overflow (227,482 um of
wire), and detailed routing took seven iterations to reach no violations
(9,221, 1,500, 1,166, 28, 6, 6, 0) in 68 minutes on a loaded machine. The
flow's ECO ended at setup +10.1 ps and hold +2.9 ps::

    ECO after 61 swaps: setup 10.0 ps, TNS 0.0 ps, hold 2.9 ps
    ECO after the slew round: setup 10.1 ps, TNS 0.0 ps, hold 2.9 ps

Its views were written one corner to a session (``make slice-views``).

The top
-------

So that the top's channel could be judged before the slice was done, the top
ran from synthesis to global routing against a copy of record 016's slice LEF
with the event, clock and inner pins moved to the new plan's positions (four
threads). The rebuilt slice's LEF was later compared with that copy: every pin
and obstruction is the same, apart from how the numbers are printed, so the
top's placement and routing stand on the rebuilt slice as they are. Its
timing repair read record 016's slice Liberty views; ``make`` rebuilds the top
against the new ones.

Clock tree, from the tree step's log (slow corner, placement parasitics)::

    Trunk: mean arrival at the slice clock pins 258.0 ps
    Trunk: 21 late clock gates and 37 late leaf nets move onto the trunk, target 462.0 ps
    clk_core_source: 9 idle chain stages removed, 0 of 58 groups outside the tolerance
    clk_core_leaf_delay: round 2, 497 leaves from 447.4 to 479.7 ps, target 462.0 ps, 0 early
    [INFO RSZ-0046] Found 1259 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2433 hold buffers.

All 2,433 hold buffers are ``BUFx2_ASAP7_75t_R``: 1,546 in the middle channel,
882 in the east column, and 800 of them end on a scan input. That is more
than record 016's 2,051: the groups now hang on the lines as well, and the
chains still run by location through registers of different leaves.

The platform bars the kit's delay cells (``HB1xp67`` to ``HB4xp67``, under
``*xp*``). A second build of the top, from the same synthesis and floorplan
but against the rebuilt slice's Liberty views (so its placement after repair
differs a little), freed the four ``R`` delay cells for hold repair after the
tree only (``EQM_HOLD_DELAY_CELLS``, ``unset_dont_use`` in
``flow/scripts/post_cts.tcl``)::

    Trunk: 23 late clock gates and 37 late leaf nets move onto the trunk, target 462.0 ps
    [INFO RSZ-0046] Found 1153 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1187 hold buffers.

All 1,187 are ``HB4xp67_ASAP7_75t_R``: 718 in the middle channel and 464 in
the east column, against 1,546 and 882 buffers above. The flow now does this.

Global route of the first build, ten rounds (5.1 minutes)::

    Layer   Resource   Demand   Overflow
    M2       429862    139334       776
    M3       593260    228203        67
    M4       509473    163174       300
    M5       510255    113212        26
    M6       425873     84575       612
    M7       394701     32549         2
    Total   2863524    761047      1783

against 14,680 in record 016, with 531,230 um of wire. The second build, with
the delay cells, left 2,010 (M2 716, M4 308, M6 907) in the same ten rounds.

Sign-off of the rebuilt slice
-----------------------------

``signoff run signoff/eqm_slice.toml -j 6 --record`` on the rebuilt slice::

    SIGNOFF PASS eqm_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

with setup +10.1 ps, hold +5.2 ps (record 015: +1.3 and +8.4 ps), 27.51 mW
and 3,633.2 um2 of cells; its figures are in ``runs/signoff.csv``. The run was
made from a second checkout beside the repository, where the lock has no
reference to compare (``lock`` not applicable); ``signoff run --only lock``
from the repository itself passed afterwards.

Power and IR drop of the top
----------------------------

Record 016's whole run failed ``power`` because the workload test sets up its
tables over the ring with ``clk_ring`` at 1.1 ns, faster than the specified
10 ns, and ``ir`` could not run without its power. The bench now takes
``+ring_setup_ns`` (the ring's period during set-up, 1.1 ns unless given) and
``+watchdog_us``, and ``[power]`` runs the workload with
``+ring_setup_ns=10 +watchdog_us=1200`` and counts activity between its
``workload_start_ns`` and ``workload_end_ns`` figures. On record 016's routed
top (``signoff run --only power,ir``)::

    PASS  power        5 of 5 items passed, 531 s
          note: activity is counted from 115770 to 129269 ns of the run's 140210
    FAIL  ir           0 of 2 items passed, 811 s
          fail drop/VDD: 2.0993 % (at most 1), 14.7 mV at output1580 (437.319, 184.14)
          fail drop/VSS: 2.5121 % (at most 1), 17.6 mV at output1601 (437.211, 184.41)
    figures: power_mw=280.89

Of the instance pins read in ``ir/VDD.voltage.csv``, 212 are more than 1%
down, all in the east: output buffers at the east edge in the 2 um gaps
between the stacked EQE FIFO and EQ context macros (x 437 um, y 120 to
190 um), cells beside those macros (x about 420 um) and a few at tap 3. Read
from ``flow/scripts/top_pdn.tcl`` (not yet confirmed on the grid itself): the
SRAMs' grid has a 1.08 um halo, which covers the whole 2.16 um gap between two
stacked macros, so the top grid's M5 straps stop short of the gap, and the
cells in it hang on their M1 and M2 rails alone. The grid is not yet changed;
``eqm_top:ir`` is in ``signoff/pending``.

Shift mode: the crossings' receivers
------------------------------------

In shift mode one clock enters on all three clock pins, so record 016's
sign-off run timed the functional crossings as paths inside one clock and
missed hold by up to 331 ps at their ``D`` pins, which no scan flop samples
while ``scan_en`` is 1. The shift SDC now removes the hold check, and only
that, at the ``D`` pins of the crossings' receivers, with the argument in
``doc/constraints.rst`` (Crossings). ``signoff run --only
slack,exceptions,sdc,constrained`` on record 016's top with it:

* ``slack``: hold in shift at SS from -331.0 ps (269 endpoints) to -137.8 ps
  (95 endpoints), now the same ``east_rdata`` scan-input path as in func.
* ``exceptions`` and ``sdc`` passed; ``constrained`` failed: the first
  version also took the reset synchronizers' first stages, whose ``D`` pins
  the reset pins drive, and so cut the reset pins' hold
  (``port_hold: 3 ports are timed against a clock for setup, with hold
  cut``). The list now names only the synchronizers of the EQE FIFO, the
  MSI-X unit and the ring node; with it, ``signoff run --only
  constrained,sdc`` passed on the same top (19 of 19 and 22 of 22 items), and
  so did the top's early run on its synthesized netlist.

Other checks of the rebuilt slice
---------------------------------

* ``scripts/scan_shift.sh slice`` on the rebuilt slice's final netlist:
  ``SCAN SHIFT PASS: 4 chains, 2192 shift cycles`` (1,056 flops a chain,
  each with its own port buffer now).
* ``scripts/utilization.tcl``: the slice 55.9% at the floorplan and 55.4%
  after placement, the die 51.6% at the start of placement (unchanged), SLVT
  6.2% of the placed slice's cells. The script stops at the top's routed
  database, which this run does not have yet.
* ``runs/eqm_slice_routed.png`` (the rebuilt slice) and
  ``runs/eqm_top_placed.png`` (this run's placed top, with the event
  collection's registers in the channel in purple) were drawn again by
  ``flow/scripts/layout_image.py``.

Detailed route of the top
-------------------------

Eight threads, from the first build's global route, as a trial of the channel
(its repair read record 016's slice views, and its hold repair used buffers).
Violations after each iteration::

    iteration   0       1      2      3      4      5      6      7      8
    violations  27,383  7,763  7,063  3,099  2,680  2,238  2,178  2,059  2,005

against 73,185 and 35,590 after the first two in record 016. The first
iteration took 31.9 minutes and the later ones about 15 to 22 on a machine
that was running the slice's sign-off beside them. Most of what is left after
the fifth iteration are shorts and end-of-line keep-outs on M2 and M4 (409 and 218
shorts, 306 and 371 keep-outs). The route was still running when the
session had to land, and was stopped after its ninth iteration, so this flow
has no routed top yet. Its next run starts from the second build's global
route.

What is left
------------

* The top's detailed routing on this flow, from the second build's global
  route (the one with the delay cells, against the rebuilt slice's views): the trial
  route's violations fell slowly after the fourth iteration (2,680, 2,238,
  2,178, 2,059, 2,005), mostly shorts and end-of-line keep-outs on M2 and M4 at the taps.
  The next route starts early in a session and runs to its end.
* The top's IR drop at the east edge (``eqm_top:ir``).
* The rest of record 016's open items on a routed top: clock figures, flat
  timing, the shift mode's output hold (335 outputs), the management bus's
  port skew, electrical and the whole sign-off run.
