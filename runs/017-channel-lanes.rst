017: event pins spread and bus lanes facing each other
=======================================================

Record 016's top left 14,680 tracks of overflow after global routing and
35,590 violations after two iterations of detailed routing, most of them at
the taps in the middle channel. This run found why the nets at a tap run east
and west, changed the slice's pin plan and the event bus's lane order, and
took both levels through routing again.

Read from record 016's ``5_1_grt.odb``, each slice's 163 event pins stood in
23.5 um at the middle of its inner edge, while the 326 entry registers that
take them spread over about 60 um of the channel::

    slice 0 pins  45.7 to  69.1   its entries 40.0 to 83.5
    slice 7 pins  40.4 to  63.9   its entries 39.2 to 83.5

A tap holds 652 entry registers, 166 bus stage registers and their
multiplexers, which need about 50 um of the channel's 31 rows, so every pin's
net runs sideways to its register. The south slices also stand rotated by 180
degrees, so a north slice's bit ``i`` and the facing south slice's bit ``i``,
which the bus stage ORs together, lay mirrored about the slice's centre, up
to 23.5 um apart, and every such pair crossed the tap's centre line.

We made four changes. The slice's event bits now stand six M5 tracks apart
(``EQM_EVENT_PIN_PITCH = 0.288``), bit ``i`` at the centre plus ``(i - 81)``
pitches, over 46.7 um between the timer banks' halos, so that in the south row
bit ``162 - i`` lies on the north slice's bit ``i``
(``flow/scripts/slice_pins.tcl``). In ``rtl/eqm_collect.sv`` a south slice's
word goes on the bus with its entry bits reversed, and the bus output turns it
round again for slices 4 to 7. This is an RTL change after the freeze, for the
reason above (design review R6). The top's bench passes (``tb_events`` 0.438
events per cycle, as before), and with the second turn left out ``tb_events``
fails (``EQE for unknown event``). The scan stitch now gives every
``scan_out`` a ``BUFx4f_ASAP7_75t_R`` of its own, which ``scan_out[35]`` lacked
in record 016. The repeated clock lines to the port strips and the east column
from record 016's trial are now in ``flow/scripts/top_trunk.tcl``.

.. list-table::
   :header-rows: 1

   * - Nets across a cut at x (um), placed top
     - 160
     - 170
     - 260
     - 270
     - 350
     - 365
   * - Record 016
     - 491
     - 479
     - 556
     - 537
     - 504
     - 497
   * - This run
     - 360
     - 367
     - 417
     - 420
     - 423
     - 429

The slice was rebuilt from synthesis with the new pin plan (eight threads,
``OR_SEED=1``). Hold repair put in 673 buffers (796 endpoints), global routing
had no overflow (227,482 um of wire), and detailed routing reached no
violations in seven iterations (68 minutes). Sign-off passed::

    ECO after the slew round: setup 10.1 ps, TNS 0.0 ps, hold 2.9 ps
    SIGNOFF PASS eqm_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

with setup +10.1 ps and hold +5.2 ps (record 015: +1.3 and +8.4 ps), 27.51 mW,
3,633.2 um2 of cells and a static IR drop of 0.156%. It ran from a second
checkout, where the lock has no reference to compare, and ``signoff run
--only lock`` from the repository passed afterwards. ``scripts/scan_shift.sh
slice`` passed (``SCAN SHIFT PASS: 4 chains, 2192 shift cycles``), and
``scripts/utilization.tcl`` gave 55.9% at the floorplan, 55.4% after
placement, the die 51.6% and SLVT 6.2%.

So that the channel could be judged early, the top ran to global routing
against a copy of record 016's slice LEF with the pins moved to the new plan.
The rebuilt slice's LEF matches that copy in every pin and obstruction. The
first build repaired hold with 2,433 ``BUFx2_ASAP7_75t_R``. A second build,
against the rebuilt slice's Liberty views, freed the kit's ``R`` delay cells
for hold repair after the tree (``EQM_HOLD_DELAY_CELLS``) and used 1,187
``HB4xp67_ASAP7_75t_R``. The flow now does this::

    [INFO RSZ-0046] Found 1259 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2433 hold buffers.
    [INFO RSZ-0046] Found 1153 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1187 hold buffers.
    Layer   Resource   Demand   Overflow
    Total   2863524    761047      1783

Global routing of the first build left 1,783 tracks (14,680 in record 016),
the second 2,010. A trial detailed route of the first build (eight threads)
fell to 2,005 violations after its ninth iteration, mostly shorts and
end-of-line keep-outs on M2 and M4, and was stopped at the session's end::

    iteration   0       1      2      3      4      5      6      7      8
    violations  27,383  7,763  7,063  3,099  2,680  2,238  2,178  2,059  2,005

On record 016's routed top, with ``[power]`` running the workload at the
specified ring period (``+ring_setup_ns=10``), ``signoff run --only power,ir``
gave::

    PASS  power        5 of 5 items passed, 531 s
    FAIL  ir           0 of 2 items passed, 811 s
          fail drop/VDD: 2.0993 % (at most 1), 14.7 mV at output1580 (437.319, 184.14)
          fail drop/VSS: 2.5121 % (at most 1), 17.6 mV at output1601 (437.211, 184.41)
    figures: power_mw=280.89

Of the pins read in ``ir/VDD.voltage.csv``, 212 are more than 1% down. They are
output buffers in the 2 um gaps between the stacked EQE FIFO and EQ context
macros at the east edge, cells beside those macros and a few at tap 3. Read
from ``flow/scripts/top_pdn.tcl`` and not yet confirmed on the grid, the SRAMs'
1.08 um halo covers the whole 2.16 um gap, so the top's M5 straps stop short of
it.

The shift SDC now removes the hold check, and only that, at the ``D`` pins of
the crossings' receivers. On record 016's top, shift hold at SS went from
-331.0 ps to -137.8 ps. ``constrained`` first failed, because the list also
took the reset synchronizers' first stages (``port_hold: 3 ports are timed
against a clock for setup, with hold cut``). With only the EQE FIFO's, MSI-X
unit's and ring node's synchronizers, ``signoff run --only constrained,sdc``
passed (19 of 19 and 22 of 22 items), and so did the top's early run on its
synthesized netlist.

``runs/eqm_slice_routed.png`` shows the rebuilt slice and
``runs/eqm_top_placed.png`` the second build's placed top, both drawn by
``flow/scripts/layout_image.py``.

Left open: a detailed route of the top on this flow, from the second build's
global route, the top's IR drop at the east edge (``eqm_top:ir``), and record
016's other open items on a routed top.
