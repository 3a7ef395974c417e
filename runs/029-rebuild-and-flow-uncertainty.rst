029: rebuild on a new machine, the flow's setup uncertainty at SRAM pins and the shift register per corner
===========================================================================================================

Runs
----

- The build folder was gone with the machine, so both levels were built from
  the committed files at commit d416a39: ``make top-final`` (the slice from
  synthesis to its views, then the top from synthesis to GDS, 60 minutes),
  ``signoff run signoff/eqm_slice.toml -j 3``, ``signoff run
  signoff/eqm_top.toml --only mutants``, then ``make signoff NUM_CORES=11``.
- Probes of the routed top in sessions of their own: the failing setup path
  with sign-off's SPEF and with the flow's own extraction, the same path in
  the flow's two-corner session with the SPEF read once and per corner, and
  ``set_clock_uncertainty`` on a pin.
- The top again from the tree step at commit 96303d9 (``make top-final``),
  then ``signoff run signoff/eqm_top.toml --only slack``, ``signoff run
  signoff/eqm_top.toml --record -j 11`` and ``make signoff NUM_CORES=11``
  at commit 2593c35.

The rebuild (d416a39)
---------------------

The slice came back the same as record 028's: ``SIGNOFF PASS eqm_slice: 29
passed``, setup +13.733 ps, hold +12.293 ps, 19,511 synthesized cells, 2,739
um2 of cells (record 028: +13.7, +12.3 ps). The top routed with no
global-route overflow and no detailed-route violation, 4,636.5 um2 of cells as
in record 028, but its timing did not come back: the ECO ahead of fill made
9 setup swaps and 12 hold swaps, against 23 and 26 on record 028's top, and
``make signoff`` gave::

   slice            passed SIGNOFF PASS
   top              failed (exit 1) SIGNOFF FAIL
   scan_slice       passed
   scan_top         passed
   reset_sim        passed
   flat_timing      failed (exit 1)
   idle_power       passed
   utilization      passed

with the top's slack check::

   fail setup/func/SS: -0.000333 ns (at least 0), u_eq_producer.step$_SDFFE_PP0P_/QN to u_eq_producer.u_eq_base_ram.u_macro/addr_in[4]; 1 of 12848 endpoints miss
   fail hold/shift/FF: -0.000383 ns (at least 0), arm_data[26] to u_arm_dist.bus_entry[20]$_DFF_P_/D; 3 of 12430 endpoints miss

Flat timing failed on the same setup path (-0.3 ps). Mutants: 23 of 30, the
same seven survivors, "the design is too large", in its own run and in the
whole one.

Causes
------

Setup into the SRAMs. The ECO ahead of fill read +24.3 ps of setup on its
own extraction where sign-off read -0.3 ps. A probe timed the path at SS alone
on the same database with sign-off's SPEF and with the flow's: the same
-0.33 ps with both, path delays equal to the picosecond, so the extraction is
not the cause. In the flow's two-corner session the same path read +29.67 ps,
with no clock uncertainty line in the report, whether the SPEF was read once or
per corner. The tree step gives the SRAM clock pins (and clk_core registers far
above the mean) a hold uncertainty of their own; OpenSTA then takes every
uncertainty of that pin from the pin, so setup there had none instead of the
clock's 30 ps. A probe showed it: a pin given ``-hold`` alone moved the path's
setup slack by +30.0 ps, and ``-setup 30`` beside it took it back. The same
cause explains the 30 ps by which sign-off read the EQ base RAM's address path
worse than the ECO stage's session on record 023's top. The tree step now sets
the pin's clock setup uncertainty from the functional SDC beside each pin's
hold value (``pin_hold_uncertainty``, FLW-0787 and FLW-0788).

Shift hold at FF. Sign-off's shift SDC launches every input from the register
nearest the scan clock's mean (``at_mean_arrival``), in a session that holds one
corner, so each corner has its own register. The flow took the register
nearest the mean at both of its corners at once: on this top
``u_ring_node.u_core_clear_sync.stage1`` in the tree step (37.1 ps off the
mean) and ``mgmt_east_write`` in the ECO ahead of fill (43.3 ps off), while
sign-off's FF run took ``u_reset.u_core_in_dma_sync.stage1``.
The slow launch now takes the slow corner's nearest register and the fast
launch the fast corner's; on the new tree that is
``u_reset.u_core_in_dma_sync.stage1`` (17.0 ps off the mean), the one sign-off
took.

Traced on the way: the ECO's own session read -7.0 ps of hold at an EQE FIFO
write-data pin on record 028's top where sign-off read +3.7 ps worst. The SRAM
clock pins carry 20 ps more hold uncertainty in the flow than in sign-off
(``EQM_MACRO_HOLD_MARGIN``), so -7.0 ps there is +13.0 ps at sign-off's
uncertainty; on this top the same pin reads -4.4 ps in the ECO's session.

The top (96303d9)
-----------------

Tree step: 201 endpoints below the 5 ps margin and 204 hold buffers, then,
after the shift launches, 315 endpoints and 345 hold buffers, with -24.3 ps
left at ``u_arm_dist.bus_entry[21]`` on the estimate (RSZ-0064; the arm_data
paths have about 43 ps of setup there, less than one more HB4xp67 costs at
SS). Global routing: no overflow. Detailed routing: 12,802 violations after
the first iteration and none at the end. Ahead of fill: setup from -6.7 to
+21.7 ps in the ECO's session (7 swaps, 14 for slew), +26.2 ps once the
shift launches were added; hold swaps: 40 endpoints under 3 ps, 29 swaps, none
undone, worst -18.0 to -16.0 ps (the arm_data paths into
``u_arm_dist.bus_entry``, with the fast launch's 10 ps margin).

Sign-off (``--record``): ``SIGNOFF OPEN eqm_top (not signed off): 28 passed;
open: mutants``. Every check but mutants passes; mutants is the ``tool:``
row, 23 of 30 again, the same seven survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 028's top (c12c072)
     - First top here (d416a39)
     - This top (96303d9)
   * - Setup, sign-off, worst (SS, func)
     - +3.97 ps
     - -0.33 ps
     - +28.98 ps
   * - Hold, sign-off, func SS / TT / FF
     - +27.5 / +14.7 / +3.7 ps
     - met / met / met
     - +29.7 / +15.0 / +3.9 ps
   * - Hold, sign-off, shift SS / TT / FF
     - +9.8 / +4.6 / +1.9 ps
     - met / met / -0.38 ps
     - +7.9 / +3.4 / +1.05 ps
   * - IR drop VDD / VSS, power (sign-off)
     - 0.90% / 0.88%, 264.87 mW
     - not read
     - 0.898% / 0.879%, 264.86 mW
   * - Cell area (sign-off)
     - 4,636.5 um2
     - 4,636.5 um2
     - 4,635.6 um2

Excerpts of ``scripts/flat_timing.sh`` on sign-off's extraction (SS)::

   root to u_slice0 gate         240.1  220 to 280   met     u_slice0/u_clock.u_gate.u_icg/CLK
   gate spread                     6.5  at most 20   met     u_slice7 to u_slice3
   clk_core insertion            446.5  at most 595  met     u_eq_producer.u_eq_base_ram.u_macro/clk, 26286 sinks
   clk_core skew, block           50.9  at most 100  met
   clk_core skew, top             42.2  at most 80   met     mgmt_east_write$_DFF_P_/CLK to u_eq_producer.u_eq_base_ram.u_macro/clk, 3134 sinks
   clk_dma insertion             309.4  at most 350  met     u_reset.u_core_in_dma_sync.stage1$_DFF_P_/CLK, 2672 sinks
   clk_dma skew                   49.6  at most 80   met
   Slack  Regions  Start -> End (worst setup, func SS)
    13.7  u_slice3  u_slice3/u_wheel.bank_state[1][0]$_SDFFCE_PP0P_/QN -> u_slice3/u_wheel.u_timer_bank1.u_macro/wd_in[54]
   Slack  Regions  Start -> End (worst hold, func FF)
     3.9  top       u_eq_producer.u_queue.g_entry[1].value[27]$_DFF_P_/QN -> u_eq_producer.u_queue.g_entry[0].value[27]$_DFF_P_/SI

The gates read 239.9 to 246.4 ps at SS (spread 6.5), 182.9 to 188.5 ps at TT
and 152.8 to 158.0 ps at FF; skew within each slice 28.0 ps. The top's own
worst setup path is now +29.0 ps, so flat timing's worst is the slice's own
(+13.7 ps, as in the slice's sign-off).

``make signoff NUM_CORES=11`` at commit 2593c35 in this build folder (``make
-n`` listed no flow stage; the hand-off first)::

   slice            passed SIGNOFF PASS
   top              SIGNOFF OPEN
   scan_slice       passed
   scan_top         passed
   reset_sim        passed
   flat_timing      passed
   idle_power       passed
   utilization      passed

The top's line is ``SIGNOFF OPEN eqm_top (not signed off): 29 passed; open:
mutants`` (the record check now passes on the renewed runs/signoff.csv), so
make exits 1. Own scripts: ``scan_shift.sh top`` passed (5,414 shift cycles);
``idle_power.sh`` 11.90% (idle 9.614 mW, workload 80.803 mW); ``utilization.tcl``
49.1% of the die at the start of placement, 7.9% SLVT in the routed die, 7.3%
in the routed slice. Hand-off mean arrivals at SS / TT / FF: clk_core 392.7 /
295.9 / 244.6 ps, clk_dma 263.5 / 196.3 / 160.6 ps, clk_ring 280.3 / 210.5 /
172.7 ps.

``make handoff-check`` reads the hand-off copies in clean sessions: top setup
+29.0 ps at slow and hold +3.9 ps at fast in functional mode, as sign-off and
flat timing read; slice +13.7 and +13.4 ps. In shift mode it reads +9.4 ps of
hold at fast, since the hand-off SDC launches the ports from the mean arrival
itself rather than from the register nearest it.

The worst shift hold, +1.05 ps at FF, is on ``arm_data[26]`` into
``u_arm_dist.bus_entry[20]``, the path that the tree step's repair could not
take to its margin. It is thin.

Checks seen failing on bad inputs: FLW-0787 (a functional SDC with clk_core's
setup uncertainty removed) and FLW-0788 (a pin that no clock reaches), in a
probe that sources ``pin_hold_uncertainty`` from the hook on the routed top.

Not done: an input-hold step in the tree step was written, which gives each
input endpoint still under 0 ps at the fast corner a ``BUFx2_ASAP7_75t_R``
while its setup slack at SS is at least 40 ps. It was not run or committed,
since this top passed and another top run would not have finished in the
session.
