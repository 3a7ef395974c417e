026: a minimum-width trunk, the register files balanced, and exact shift launches
================================================================================

Runs
----

- The build folder was gone on a new machine, so ``make slice-views`` rebuilt
  the slice from RTL (29 minutes) and ``signoff run signoff/eqm_slice.toml
  --record -j 3`` gave ``SIGNOFF PASS eqm_slice: 28 passed``, with its 30
  figures in ``runs/signoff.csv`` unchanged (setup +12.3 ps, hold +9.5 ps,
  26.219 mW).
- ``make top-final`` at commit 9103430 (the first top below), and ``signoff
  run signoff/eqm_top.toml --record -j 11`` on it (24 minutes), then
  ``scripts/flat_timing.sh``, ``scripts/idle_power.sh``, ``scripts/scan_shift.sh
  top`` and ``scripts/utilization.tcl`` on sign-off's netlists and extraction.
- Trials of the tree step and global route in a flow variant of their own
  (``FLOW_VARIANT=trial``, four threads), from the same placement.
- ``make top-final`` at commit cac4dbc (the second top), and the same runs on
  it.

First top (9103430)
-------------------

Trunk rule. Record 025's 0.16 um trunk on M6 and M7 left 50 spacing markers
in sign-off's routing check, where the router put other nets 0.032 um from
it. The rule is now the technology's minimum width with twice the minimum
spacing. Sign-off's routing check on this top passes all its items, and the
deck finds no marker on its 200 windows.

Register files. ``all_registers`` takes the single-port RAMs' clock pins but
not the register files' (the EQE FIFO's four write clocks). The tree builder
clocked them behind delay chains of its own, and the trunk step, which
balances only what ``all_registers`` gives, left them there. A probe of the
tree step's database (placement estimate, SS)::

   u_eqe_fifo.u_fifo_ram1.u_macro/wclk   502.2  <- delaybuf_0_clk_core (5 delay buffers after clkbuf_leaf_7 at 387.7)
   u_eqe_fifo.u_fifo_ram0.u_macro/wclk   476.1
   registers                              370 to 431, target 403.5

These four pins now join the registers in ``top_trunk.tcl``. On the trial
tree they came to 408.9 to 429.8 ps, and the tree step's hold buffers fell
from 745 to 617. Flat timing on the routed top reads 68.4 ps of clk_core
skew across the block and within the top (124.5 ps on record 025's top).

Other changes in this top: shift mode's fast-corner launch for every input
(``shift_hold.tcl``), drivers sized up after global routing where the global
route's estimate reads over 200 ps of slew (``top_post_grt.tcl``: 102 drivers
sized up, 179 of them over the limit in the first round), and 20 ps of setup
margin in repair and in the threshold swaps.

Sign-off (``--record``): ``SIGNOFF FAIL eqm_top (not signed off): 25 passed;
failed: routing; open: mutants, slack, electrical``. Routing failed only
because the pending row ``eqm_top:routing`` had nothing left to hold. Shift
hold at the completion ports now passes. What was left:

- setup -51.7 ps at SS on 28 endpoints, ``arm_data[23]`` into
  ``u_arm_dist.bus_entry[17]``;
- hold -0.04 ps at FF on one scan link in the producer's queue;
- slew over 320 ps on 8, 6 and 4 pins at SS, TT and FF (347.8 ps worst).

Causes, second top (cac4dbc)
----------------------------

Setup on the arm inputs. The arm inputs count from clk_core's mean register,
which hangs on the trunk. On the global route's estimate that register's
clock arrived at 344.1 ps at SS; routed and extracted, at 408.6 ps. The
trunk's stages took 1.5 to 2.2 times their estimated delay::

                               global route   routed
   trunk_root to trunk_east        19.0         42.3 ps
   trunk_east to column0           19.9         32.2 ps

The capturing registers (``bus_entry``) hang on the branch and did not move.
The hold cells put on the arm paths against the fast launch (two HB4xp67,
about 210 ps at SS) were sized against the estimate, so setup missed once
the reference arrived late. Sign-off's extraction gives the trunk's feed nets
16.3 to 17.8 ohm and 0.155 fF per um, and the root's net 14.4 ohm and 0.160
fF per um, against the 12.2 ohm and 0.140 fF the estimate used.
``EQM_TRUNK_WIRE_RC`` is now 0.0160 kohm and 0.158 fF per um.

Slow-corner shift launch. The inputs' hold launch at SS stood at the scan
clock's mean less 70 ps (from record 019, whose shift register lay 69.4 ps
before the mean). On this tree sign-off's register lies within 15.0 ps of the
mean, so the launch came at least 55 ps early. It is now that register's
arrival less 10 ps (280.8 ps on the trial tree, against 235.7 ps).

Slew. All eight pins are at the far end of nets from the middle channel to a
port strip, 187 to 203 um long, with 118 um down a gap on M5 and 40 to 80 um
along the channel and the strip to reach the gap. Their drivers are BUFx5 to
BUFx24 already::

   wire2972  net1264  drv wire1265 BUFx24 (208.3, 128.2)  load (244.5, 247.1)  M2 21.8, M5 118.1, M6 57.7 um
   wire3151  net2163  drv wire2164 BUFx5  (139.5, 246.5)  load (131.3, 128.2)  M4 38.5, M5 117.5, M6 30.1 um

``top_gap_cross.tcl`` now moves both repeaters of such a net beside the
nearest gap before global routing, when the way to the gap and back is over
10 um. On the first top's tree it moved 298 cells on 149 nets, at most 3.2 um
of legalisation.

Global-route repair. The flow's estimate after global routing gives the
detail-routed trunk no wire: the root stage's output read 5.7 fF there and
33.2 fF extracted. Every register behind the trunk so looked up to 64.5 ps
early to the repair after global routing, and its hold cells on the arm
inputs (four BUFx2, about 150 ps at SS) came on top of the tree step's two
HB4xp67. That repair now adds no hold buffer (``top_trunk_route.tcl`` sets
its hold margin to -1000 ps); hold stays with the repair after the tree.

Second top (6a56ec9)
--------------------

The tree step estimated the slice pins at 235.8 ps (219.5 ps before), so the
top's registers were balanced to 419.8 ps. The gap step moved 298 repeaters
on 149 nets. Global routing: no overflow, no hold buffer, 60 drivers sized
up. Detailed routing: 12,675 violations after the first iteration and none at
the end. The threshold swaps ahead of fill took setup from -16.5 to +18.8 ps
on the flow's extraction.

Sign-off (``--record``): ``SIGNOFF FAIL eqm_top (not signed off): 25 passed;
failed: routing, electrical; open: mutants, slack``. Routing and electrical
failed only because their pending rows had nothing left to hold; both rows
are removed. Setup is met (+0.13 ps at SS), and no pin is over the slew limit.
Open:

- func hold -0.4 ps at FF on one path in the MSI-X unit;
- shift hold -4.5, -17.7 and -25.8 ps at SS, TT and FF on up to 10
  endpoints: ``rst_dma_n`` into its synchronizer, and ``cplN_valid`` into the
  slices.

The reset pins keep only the slow-corner virtual clock, whose single latency
is not binding at FF now that it stands at sign-off's register. At
``cplN_valid``, the slice's view asks 43.4 ps of hold at FF, and the top can
add delay only on the port's net, which the long setup paths into the intake
share. The tree step's repair left the path at -44.7 ps on the flow's own
model. The next step is hold repair on the short paths inside the slice,
against an earlier launch of the completion inputs. That fix was written and
taken out again in this record, since it needs the slice and the top rebuilt.

.. list-table:: Sign-off and flat timing (SS unless named)
   :header-rows: 1

   * - Figure
     - Record 025 (ebb4dad)
     - First top (9103430)
     - Second top (6a56ec9)
   * - Setup
     - -16.5 ps, 21 endpoints
     - -51.7 ps, 28 (arm inputs)
     - +0.13 ps
   * - Hold, func / shift at FF
     - met / -14.3 ps
     - -0.04 / -0.04 ps
     - -0.4 / -25.8 ps
   * - Slew over 320 ps
     - 6 pins, 364.8 ps
     - 8 pins, 347.8 ps
     - none
   * - Routing check, DRC
     - 50 spacing markers; clean
     - clean; clean
     - clean; clean
   * - IR drop VDD / VSS
     - 0.898 / 0.884%
     - 0.898 / 0.860%
     - 0.899 / 0.873%
   * - Power (TT)
     - 264.89 mW
     - 264.77 mW
     - 264.85 mW

Own scripts on the second top, on sign-off's netlists and extraction:

- ``scripts/flat_timing.sh`` fails on one figure and one path: regional gates
  239.7 to 246.3 ps at SS (spread 6.7 ps), clk_core insertion 444.5 ps, skew
  49.1 ps across the block and 40.6 ps within the top (EQE base RAM's clock
  latest), 27.9 ps within each slice, all met; clk_dma insertion 312.6 ps met,
  skew 84.9 ps missed (``u_msix.pending[148]`` to
  ``u_reset.u_core_in_dma_sync.stage1``). Flat setup +0.1 ps at SS; flat hold
  -0.4 ps at FF on the same MSI-X path as sign-off; shift mode met (+5.8 ps at
  FF, counting from the mean arrival itself, where sign-off counts from its
  register).
- ``scripts/idle_power.sh``: 11.88% (idle 9.587 mW, workload 80.684 mW), pass.
- ``scripts/scan_shift.sh top``: four chains, 5,414 shift cycles, pass.
- ``scripts/utilization.tcl``: die 49.1% at the floorplan and 48.9% at the
  start of placement, SLVT 7.9% of the routed die.

On the first top the same scripts read skew 68.4 ps (met), clk_dma skew 83.2
ps (missed), flat setup -52.9 ps, idle-to-load 11.79%.

Checks seen failing on bad inputs: ``top_gap_cross.tcl`` on the slice's
database, which has no slices, stops with ``[ERROR FLW-0782] No slices found
for the gap crossings``; ``shift_hold.tcl`` on the top's tree, with the scan
enable port read under another name, stops with ``[ERROR FLW-0760] Shift
launch: 1129 inputs launched, 1128 expected``.

What failed or went unchecked
-----------------------------

- Hold on the second top (above): the completion valid ports need hold repair
  inside the slice, which was not run here; the reset pins need the fast
  corner's launch as well.
- The trunk's estimate was recalibrated (cac4dbc) from the global route's
  estimate against the routed extraction. The tree step's estimate was close
  already (219.5 ps at the slice pins against about 225 ps routed), and the new
  figures put it at 235.8 ps; the regional gates stayed at 239.7 to 246.3 ps.
- The clk_dma tree has no balancing step of the project's; its skew is 4.9 ps
  over and was not traced further.
- The ECO stage (``make top-eco``) was not run.
- The top's mutant score: 23 of 30 on both tops, the same survivors, with
  "the design is too large"; the ``tool:`` row stays.
