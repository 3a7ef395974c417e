Idle-to-load power
==================

The specification asks that the standard-cell power with all slices idle be at
most 15% of the sustained-workload figure, taken from the signed-off database.
``signoff`` reports the workload power of each level but no idle figure, so
``scripts/idle_power.sh`` computes both from the final netlists and their
parasitics and divides one by the other.

We count the block as the top's own cells plus eight slices. Each level is
simulated at gate level with the project's testbench, and the activity of
slice 0 stands for every slice::

   P = P_top_own + 8 * P_slice0

This is done once for the ``workload`` run and once for the ``idle`` run, and
the ratio is ``P_idle / P_workload``. Standard-cell power is the total of a
level less the power of every hard-block instance (``fakeram*``,
``fakeregfile*`` and, at the top, ``eqm_slice``).

Simulations
-----------

Both simulations use the testbench ``tb/eqm_tb.sv`` unchanged, built with
Verilator (``--binary --timing``, ``-j 4``). Cells are modelled from the kit's
typical Liberty of the RVT, LVT and SLVT flavours (``yosys read_liberty``), the
clock gates by ``scripts/power/icg_cells.v``, and the SRAMs by the project's own
models in ``macros/models/``. The cells have no delay.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Rest of the design
     - Scope of the dump
   * - ``eqm_slice``
     - slice netlist as ``dut.u_slice0``
     - RTL top and slices 1 to 7
     - ``eqm_tb.dut.u_slice0``
   * - ``eqm_top``
     - top netlist
     - the eight slices as RTL
     - ``eqm_tb.dut``

The RTL top gets its netlist slice from a copy of ``rtl/eqm_top.sv`` in which
``u_slice0`` instantiates the netlist, renamed to ``eqm_slice_netlist``. The
top netlist instantiates ``eqm_slice`` as a cell, which the RTL fills.

The dump (VCD) holds the nets of the netlist, the pins of its cells and the
ports of its hard blocks, and covers the window that the testbench measures.
Each run is made twice from the same build. The first must end with
``BENCH PASS`` and gives the window from the testbench's ``FIGURE`` lines. The
second dumps from the start of the window and stops 1 ns after its end, and the
dump is then cut to the window exactly. Both runs must print the same window,
and the slice and top simulations must agree on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Length
     - What happens
   * - ``workload``
     - 44909.5 to 58409.4
     - 13.5 us
     - 8,000 cycles of sustained completions on every slice, then 5.5 us in
       which every completion is solicited and the EQE output saturates
   * - ``idle``
     - 714.5 to 10714.5
     - 10.0 us
     - no wake and no completions, every clock at its real period, from 500
       cycles after the reset sweeps

The ``idle`` run ends 10,000 cycles after its window starts, so its window is
shorter than the workload's. Both figures are mean powers over their windows,
and the idle state repeats every tick (1 us), so the lengths need not match.

Power
-----

Each level is read in ``sta`` (``scripts/power/power.tcl``) at the typical
corner, with the cell Liberty above, the hard blocks' Liberty, the netlist, its
SPEF and the functional SDC (``constraints/eqm_*.func.sdc``) with
``::clock_tree_built`` set to 1. The dump is read with ``read_vcd``, and
``report_power`` gives the total. Pins on a clock net with no gate in between
take the SDC's clock rate, and every other pin takes the dump's.

Two details of ``sta`` needed a workaround:

- ``sta`` left the outputs of a hard block, and every pin that they drive,
  without activity, although the dump had them. With the block's timing groups
  removed its outputs take the dump's activity, so the script reads the hard
  blocks through such copies of their Liberty (``liberty/`` in the output
  folder). The outputs then have no slew of their own, and their loads see
  only the wire's (13.7 ps against 14.0 ps on one slice net). The blocks' own
  power is subtracted anyway.
- ``read_vcd`` drops the first value change after the first timestamp unless
  the initial values stand inside ``$dumpvars``. The cut adds that group.

The script stops with ``IDLE POWER FAIL`` and exit code 1 on a missing tool,
input file, Liberty or SDC, on a compile error, on a run that does not end in
``BENCH PASS`` or prints no window, on a dump that ends before its window, on
two runs that disagree on a window, on a loaded driver without parasitics, on a
standard-cell pin without activity, on an ``sta`` error or a report line that it
cannot parse, on a count of hard blocks that differs from the netlist's, on a
time-out (``EQM_POWER_TIMEOUT``, 1800 s for each step), and when the ratio is
above 15%.

Running it
----------

::

   scripts/idle_power.sh

The inputs are the sign-off output: ``build/signoff/eqm_slice/layout/final.v``
with ``build/signoff/eqm_slice/parasitics/TT.spef``, the same two files under
``build/signoff/eqm_top/``, and the slice's typical view
``build/flow/eqm_slice/abstract/eqm_slice_typical.lib``. ``EQM_SLICE_NETLIST``,
``EQM_SLICE_SPEF``, ``EQM_TOP_NETLIST``, ``EQM_TOP_SPEF`` and ``EQM_SLICE_LIB``
name other files. The table goes to the terminal and to
``build/power/idle_power.rpt``, and the ``sta`` logs are beside it.

Until the signed-off netlists exist, ``scripts/idle_power.sh --dev`` writes a
netlist and placement-estimated parasitics from each level's ``4_cts.odb``, or
``3_place.odb`` before the clock tree, with ``openroad``
(``scripts/power/dev_views.tcl``) into ``build/power/dev/``. ``EQM_SLICE_DB`` and
``EQM_TOP_DB`` name other databases. A database from before the clock tree is
timed with ideal clocks. A level whose netlist and SPEF are both named keeps
them and is timed with propagated clocks.

A run takes about 10 to 12 minutes on four threads. The two Verilator builds
take 3 to 4.5 minutes each, the eight simulations 0 to 16 s each, and each of
the four ``sta`` runs 20 to 40 s.

Development results
-------------------

Neither level has been signed off yet, and the top has not gone past placement.
These figures come from development runs with ``--dev`` on copies of the
inputs. In the first row the slice is its final netlist with its extracted
parasitics (``TT.spef``), written from ``6_final.odb`` by a sign-off run of the
slice whose verdict was not yet in, read with the slice's typical view. In the
other rows the slice's netlist and parasitics are written from its databases
with parasitics estimated from placement, and the top reads the slice's slow
view, which sets only the load of the top's nets on the slice pins. The top is
always its placed database with estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Slice
     - Slice idle / workload (mW)
     - Top idle / workload (mW)
     - Block idle / workload (mW)
     - Ratio
   * - sign-off netlist and SPEF
     - 0.363 / 13.048
     - 5.724 / 8.873
     - 8.630 / 113.256
     - 7.62%
   * - ``4_cts``, estimated
     - 0.363 / 13.122
     - 5.724 / 8.870
     - 8.627 / 113.845
     - 7.58%
   * - ``3_place``, estimated
     - 0.165 / 1.810
     - 5.724 / 8.870
     - 7.048 / 23.352
     - 30.18%

None of the rows is the figure that the specification asks for, because the
top has no clock tree yet. With ideal clocks the clock network of a placed
database carries almost no power, which is why the slice's workload figure
grows sevenfold once its clock tree is built. The top's tree runs in idle as
much as under load, so the ratio will rise once the top has one. It stays
within 15% as long as the top's tree adds less than about 9.8 mW to both
figures.

In idle most of the block's power is the top's own. Of the top's 9,353 flops,
4,543 are behind clock gates that stay closed in idle, and 4,810 are clocked
all the time, mostly in ``u_msix`` (1,932, most of them on ``clk_dma``),
``u_eqe_out`` (844 on ``clk_dma``) and ``u_collect`` (713). The slices' own
idle power is small because the regional gate stops the whole slice tree.

A failing input
---------------

With the slice's parasitics missing, the script stops before it builds
anything::

   EQM_SLICE_NETLIST=build/power/dev/eqm_slice/final.v \
   EQM_SLICE_SPEF=build/power/dev/eqm_slice/TT.spef \
   EQM_SLICE_LIB=build/flow/eqm_slice/abstract/eqm_slice_slow.lib \
   EQM_TOP_NETLIST=build/power/dev/eqm_top/final.v \
   EQM_TOP_SPEF=build/power/dev/eqm_top/estimated.spef \
   scripts/idle_power.sh

exits with 1 and prints::

   IDLE POWER FAIL: no slice parasitics build/power/dev/eqm_slice/TT.spef

Given the slice's SPEF in place of the top's (``EQM_TOP_SPEF`` set to
``build/power/dev/eqm_slice/estimated.spef``), it runs the simulations and the
slice's power and then stops with::

   IDLE POWER FAIL: top workload: 39068 loaded drivers have no parasitics in build/power/dev/eqm_slice/estimated.spef

The activity check failed in development before the hard blocks were read
without timing groups::

   IDLE POWER FAIL: slice workload: 798 of 93472 standard-cell pins have no activity (see build/power/dev/sta_slice_workload.log)

What is left out
----------------

- Glitches. The simulation has no delays, so every net changes at most once per
  edge.
- The hard blocks' power, by the definition of the figure. Their Liberty is
  typical only and their simulation models are the project's own.
- Other corners. The figure is at the typical corner only.
- Differences between slices. Slice 0 stands for all eight, which see the same
  kind of traffic in both runs.
- The runs of the testbench other than ``workload`` and ``idle``.

Supply grid in the east column
------------------------------

The top's seven SRAMs are stacked along the east edge with gaps of about
2.16 um, and each gap holds a few rows of cells, among them the output buffers
of the EQE and MSI-X ports. The SRAM grid keeps the top grid's straps 1.08 um
away from every macro, which covers the whole gap. So the M5 straps stopped on
both sides of every gap, and its rows were fed only along their M1 and M2 rails
from the column's west side, over 14 to 20 um. In the gap under the EQ control
RAM, for example, the only vias from M2 up stand at x = 418.0 and 423.4 um,
while its rows run to 437.6 um. The worst drop of sign-off's ``ir`` check on
record 016's routed top was there (14.7 mV at ``output1580``, 17.6 mV on
``VSS``).

``flow/scripts/top_column_straps.tcl`` runs after the grid is built
(``POST_PDN_TCL``). It finds every pair of macros stacked with a gap of at most
5 um and puts M5 pairs into the gap every 2.16 um, where a macro lies on both
sides, and an M6 pair along the gap's middle, from the wider macro's west edge
to 1 um short of the east ports. The M6 pair crosses the die's M7 straps, so
each gap is now fed from above. pdngen cannot limit a strap to an area, so the
script draws the shapes itself and then runs pdngen once more over the
existing grid, which adds only the new shapes' vias. On the current floorplan
it fills six gaps with 28 M5 pairs.

Both analyses below ran on record 016's ``6_final.odb``, once with its own grid
and once with the straps added by the script. Sign-off's ``ir`` check (``signoff
run --only power,ir``) counted 280.9 mW of workload power both times and feeds
each rail over its M7 pins. Our own ``analyze_power_grid`` run used the typical
corner (0.70 V), the flow's power (the SDC's clocks at the default activity,
3 mW for each single-port SRAM, 2 mW for each two-clock SRAM and 27.55 mW for
each slice, 289 mW in all) and the tool's default supply points, which read a
larger drop everywhere.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Rail
     - Before
     - After
   * - sign-off ``ir``
     - ``VDD``
     - 14.7 mV (2.10%) at ``output1580`` (437.3, 184.1)
     - 14.6 mV (2.09%) at ``u_eqe_fifo.u_fifo_ram2.u_macro``
   * - sign-off ``ir``
     - ``VSS``
     - 17.6 mV (2.51%) at ``output1601`` (437.2, 184.4)
     - 14.3 mV (2.04%) at ``u_eqe_fifo.u_fifo_ram2.u_macro``
   * - sign-off ``ir``, worst cell
     - ``VDD`` / ``VSS``
     - 14.7 / 17.6 mV in the gap under the EQ control RAM
     - 9.2 / 11.0 mV at (427.5, 166.3), beside the FIFO banks
   * - ``analyze_power_grid``
     - ``VDD``
     - 62.0 mV at ``output1646`` (437.3, 207.9)
     - 18.3 mV at ``wire2704`` (397.1, 151.7)
   * - ``analyze_power_grid``
     - ``VSS``
     - 63.6 mV at ``output1663`` (437.3, 208.2)
     - 18.7 mV at ``_53069_`` (397.0, 151.5)

The gap's output buffers now see 0.5 mV (``output1580``) and 0.4 mV
(``output1601``). The rails stay over the top's 1.0% for two other reasons,
which the straps do not touch. Each EQE FIFO bank (8.36 um wide) is crossed by
a single M7 pair, and sign-off reads 14.6 mV at ``u_fifo_ram2`` with either
grid. The cells just west of the FIFO banks (9.2 mV at (427.5, 166.3)) lie
4 um past the last M5 strap, since the next one falls inside the banks' halo.
In our own run the worst drop after the change lies at the column's west edge
beside slice 3 (397.1, 151.7), where it was already 18.4 mV before.

The macro grid now also has M6 stripes at 2.7 um over each east-column macro,
tied to the M7 straps above them. On the same database, with the grid rebuilt
on a copy, sign-off reads 1.29% on ``VDD`` and 1.54% on ``VSS``, and the FIFO
banks' worst falls from 14.6 to 5.4 mV. The worst is then the cells at x 427.5
um west of the FIFO halos, which need straps of the top grid. M7 cannot go into
the macro grid, because it would cut the M7 supply pins over the whole column.

The straps have so far been drawn only on a copy of the current floorplan and
on record 016's routed top. No layout with them has been routed or checked for
DRC yet.
