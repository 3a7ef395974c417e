Flat timing and clock figures
=============================

Pollino-EQM is signed off level by level. The top's sign-off times the eight
slices through their Liberty views, so it sees neither the paths inside a slice
nor the real clock arrival at a slice's registers, and its clock latency and
skew figures count only the top's own registers. We therefore time the whole
die flat in OpenSTA, from the final netlists and parasitics of both levels, and
measure the clock figures of the specification (Clocking) that sign-off does
not measure: the root-to-gate latency of every tap, the insertion delay and the
skew.

Both jobs are done by ``scripts/flat_timing.sh``. It runs ``sta`` once per mode
and corner (``scripts/flat_timing.tcl``), and the functional sessions also
source ``scripts/clock_figures.tcl``.

How a session works
-------------------

A flat session does the following:

#. reads the ASAP7 Liberty of one corner, the same files that the flow reads
   (``AO``, ``INVBUF``, ``OA``, ``SEQ`` and ``SIMPLE`` in RVT, LVT and SLVT), and
   the four SRAM views, which exist only for the typical corner,
#. reads the top's and the slice's netlists and links ``eqm_top`` with
   ``-no_black_boxes``, so that a missing module stops the session,
#. checks that the top holds exactly eight ``eqm_slice`` instances, reads the
   top's SPEF, and reads the slice's SPEF once for each instance with
   ``read_spef -path u_sliceN``,
#. checks the annotation: every driver whose net has a load must have
   parasitics (CTS dummy loads and unused input ports have none and need none),
#. sets ``::clock_tree_built``, sources ``constraints/eqm_top.MODE.sdc`` and
   checks that every clock is propagated,
#. records the worst setup and hold slack, the TNS and the count of failing
   endpoints, the five worst paths of each kind, and the worst hold inside
   each slice.

Every path is reported with the regions that its data path passes through
(``top`` or ``u_sliceN``). A path with more than one region crosses a slice
boundary and is marked "(crosses)" in the report.

The hold inside a slice is found twice per slice: over internal paths, which
start and end in that slice, and over every path that ends in it. The script
also times the slice alone with its own SDC (``eqm_slice.MODE.sdc``) in
sessions of its own, so the report can set the flat figures beside the slice's
own. The slice's own run counts its ports against the budgets of its SDC and
its clock pin against a ``BUFx2`` driver, while the flat run sees the real
neighbours and the real clock slew from the top's tap, so the two can differ in
either direction.

Two points of the constraints are worth knowing:

- The top's SDC takes its port budgets from ``at_mean_arrival``, which ranks
  every register that the session sees. In a flat session that includes the
  slices' registers, so the reference register, and with it the port budgets,
  can differ from the top's own run.
- The top's SDC gives the 10% derate of a typical-only view only to the top's
  own macros. The session adds it for the slices' context banks
  (``fakeregfile_128x64``), as the slice's SDC does. No other constraint is
  added.

Sessions
--------

There are eight sessions: ``func`` and ``shift`` at SS and FF, flat and for the
slice alone. At most four run side by side, each on one thread. A flat session
took about 5 GB of memory on the development inputs below.

The clock figures come from the two functional flat sessions. Only the SS
figures are judged, and the FF figures are printed for information.

Inputs
------

Every input can be moved by an environment variable. The defaults are the
sign-off outputs of the two levels.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``EQM_TOP_NETLIST``
     - ``build/signoff/eqm_top/layout/final.v``
   * - ``EQM_SLICE_NETLIST``
     - ``build/signoff/eqm_slice/layout/final.v``
   * - ``EQM_TOP_SPEF``
     - ``build/signoff/eqm_top/parasitics/{corner}.spef``
   * - ``EQM_SLICE_SPEF``
     - ``build/signoff/eqm_slice/parasitics/{corner}.spef``
   * - ``EQM_CONSTRAINTS``
     - ``constraints``
   * - ``EQM_FLAT_WORK``
     - ``build/flat``
   * - ``EQM_FLAT_TIMEOUT``
     - 7200 s for each session
   * - ``EQM_REGIONAL_GATE``
     - ``u_clock.u_gate.u_icg``

``{corner}`` is replaced by ``SS`` or ``FF``. ``EQM_SLICE_SPEF`` may also hold
``{instance}`` (``u_slice0`` to ``u_slice7``) when the slices have parasitics of
their own. The slice-alone sessions then read ``u_slice0``'s.

Running it
----------

::

   scripts/flat_timing.sh
   scripts/flat_timing.sh clocks

The first runs all eight sessions and writes ``build/flat/flat_timing.rpt`` and
``build/flat/clock_figures.rpt``. The second runs only the functional SS session
and writes only the clock report, which is quicker while the clock tree is
being tuned. Each session leaves ``sta.log``, ``record.tsv`` and
``worst_paths.txt`` (the worst setup and hold path in full) in
``build/flat/LEVEL_MODE_CORNER/``.

The script exits with 1 on:

- negative setup or hold slack in any flat session,
- a missed clock figure at SS,
- a missing netlist, SPEF, SDC or Liberty file,
- a session that stops with an error, times out or does not reach its end,
- a module that does not link, or a top without exactly eight slices,
- any driver with loads but without parasitics,
- any warning on reading a netlist or a SPEF, and a line of the annotation
  report that it cannot parse.

The slice-alone sessions are not judged on slack, since the slice's own
sign-off does that. They must complete.

Clock figures
-------------

A latency is the late (max) arrival of the rising clock edge at a pin, at SS,
with the functional SDC's derates (1.05 on cells and nets, 1.10 on the
typical-only macros). It counts from the clock port, which carries the SDC's
``BUFx2`` driving cell. The sinks of a clock are the clock pins of its
registers and of its macros. Skew is the latest minus the earliest of these
late latencies over a set of sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins
     - Target
   * - Root to each regional gate
     - ``u_sliceN/u_clock.u_gate.u_icg/CLK``
     - 220 to 280 ps
   * - Gate spread
     - the eight gates
     - at most 20 ps
   * - ``clk_core`` insertion
     - every ``clk_core`` sink
     - at most 595 ps
   * - ``clk_core`` skew, block
     - every ``clk_core`` sink
     - at most 100 ps
   * - ``clk_core`` skew, per slice and for the top
     - the sinks inside one ``u_sliceN``, or those outside every slice
     - at most 80 ps
   * - ``clk_dma`` insertion and skew
     - every ``clk_dma`` sink
     - at most 350 ps, 80 ps

Results on development inputs
-----------------------------

The signed-off netlists do not exist yet, so the scripts were run on inputs
written from flow databases into ``build/flat/dev/``. The top's netlist and
SPEF were written with ``openroad`` (``read_db``, ``estimate_parasitics
-placement``, ``write_verilog`` without cells that have no signal pin). Every
figure below is an estimate and says nothing about sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Top
     - Constraints
   * - A
     - ``4_cts.odb``, placement parasitics
     - ``3_place.odb``, no clock tree
     - commit 1c4cff1
   * - B
     - ``4_cts.odb``, placement parasitics
     - ``3_place.odb`` with a stock tree
     - commit 1c4cff1
   * - C
     - ``6_final.v`` and ``6_final.spef`` of the routed slice
     - ``3_place.odb`` with a stock tree
     - commit 1c4cff1

The stock tree of runs B and C was built for this test only, by
``clock_tree_synthesis`` on a copy of the placed top with the slices as macro
sinks. It is not the project's trunk. It balanced the top's gated registers
against the slices with long delay chains, and its detailed placement failed,
so its buffers overlap. Run A has no tree at the top at all, so its latencies
(6.5 to 21 ns to the gates) only show that an unbuffered ``clk_core`` net is
timed as such. Run C is the nearest to sign-off, and its figures follow.

.. list-table::
   :header-rows: 1

   * - Figure at SS, run C
     - Value (ps)
     - Target (ps)
     - Verdict
   * - Root to the gates
     - 473.5 (``u_slice4``) to 586.0 (``u_slice1``)
     - 220 to 280
     - missed
   * - Gate spread
     - 112.5
     - 20
     - missed
   * - ``clk_core`` insertion
     - 14,402.1 (a register behind a delay chain in ``u_collect``)
     - 595
     - missed
   * - ``clk_core`` skew, block
     - 13,765.3
     - 100
     - missed
   * - ``clk_core`` skew, each slice
     - 99.8 to 108.1, from a context bank's ``rclk`` to a ring register
     - 80
     - missed
   * - ``clk_core`` skew, top
     - 857.7
     - 80
     - missed
   * - ``clk_dma`` insertion
     - 330.7
     - 350
     - met
   * - ``clk_dma`` skew
     - 42.1
     - 80
     - met

.. list-table::
   :header-rows: 1

   * - Run C
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing
   * - func SS
     - -13,279.1
     - -27,397,548
     - 8,395
     - -13,568.8
     - -43,570,010
     - 7,818
   * - func FF
     - -7,127.9
     - -13,386,178
     - 5,434
     - -7,786.6
     - -24,663,632
     - 8,432
   * - shift SS
     - -8,725.5
     - -1,026,616
     - 233
     - -13,879.4
     - -4,191,169
     - 1,226
   * - shift FF
     - -2,907.7
     - -5,769
     - 2
     - -8,014.6
     - -2,404,552
     - 1,717

Of 93,083 endpoints, the worst paths all cross between the top's registers,
delayed by the stock tree, and a slice (for example
``u_arm_dist.g_queue[5]`` into ``u_slice5/arm_buffer[3]`` for setup and
``u_slice6/u_evq.evq_data[38]`` into ``u_collect`` for hold). The worst hold
inside the slices shows what the views hide:

.. list-table::
   :header-rows: 1

   * - Run C
     - Slice alone, internal
     - Slice alone, at any endpoint
     - Flat, internal
     - Flat, at a slice endpoint
   * - func SS
     - 7.4
     - 7.4
     - 0.1
     - 0.1
   * - func FF
     - 5.3
     - 5.3
     - 5.3
     - 5.3
   * - shift SS
     - 57.5
     - 57.5
     - 57.5
     - 46.6 (``cpl1_valid`` into ``u_slice1``)
   * - shift FF
     - 19.1
     - 9.0 (``tick``)
     - 19.1
     - 5.9 (``cpl1_valid`` into ``u_slice1``)

Values are in ps. At func SS the same internal path
(``u_wheel.fire_mask[0][82]`` to the scan input of ``u_clock.rst_q1``, a
register on the ungated branch) has 7.4 ps alone and 0.1 ps in ``u_slice0``
flat. It is launched behind the regional gate and captured on the ungated
branch, so its two clocks part at the slice's clock pin. The top's tap drives
that pin with another slew than the slice's SDC assumes, and the two branches
answer it differently. Run C took 5 to 6 min (16 to 18 min of CPU), about 5 min
for each functional flat session and 2.5 min for each shift session.

Failure on bad inputs
---------------------

Each check was run once on an input with a known fault.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Run B's inputs, but ``u_slice5``'s SPEF holds only one net
     - All four flat sessions stop: ``26314 drivers with loads lack parasitics,
       among them u_slice5/_21942_/Y``. ``FLAT TIMING FAIL``, exit 1.
   * - Run B's top netlist with the tap buffer of ``u_slice3``
       (``clkbuf_leaf_7_clk_core``) changed from ``BUFx8`` to ``BUFx2``
     - ``u_slice3``'s gate moves from 589.6 to 671.5 ps and the spread from
       98.8 to 107.5 ps. ``CLOCK FIGURES FAIL``, exit 1, as on run B itself,
       where the spread was already missed.
   * - Run B's top netlist with the ``clk_dma`` root buffer
       (``clkbuf_0_clk_dma_regs``) changed from ``BUFx24`` to ``BUFx2``
     - ``clk_dma`` insertion goes from 330.7 ps (met) to 385.6 ps (missed) and
       its skew from 42.1 to 97.0 ps (missed). ``CLOCK FIGURES FAIL``, exit 1.

The SPEF case is the one a quiet failure would hide: a SPEF with too few nets
reads without a warning, and only the annotation check finds it.

What is not covered
-------------------

- No run has used signed-off netlists or extracted parasitics of both levels,
  and no run has had the project's own clock tree at the top.
- Only SS and FF are timed. Typical is not, and neither are crosstalk and
  noise. Coupling capacitance in the SPEF is grounded by ``read_spef``.
- Slew, capacitance and fanout across the slice boundary are not checked here.
- The clock figures are measured in the functional mode only. In shift mode
  every gate is open and ``scan_clk`` runs at 100 MHz.
- The SRAM views are typical only, at every corner.
