Integration
===========

Pollino-EQM reaches the chip as one hard block, ``eqm_top``, which holds eight
placed instances of the hardened completion slice ``eqm_slice``. The chip sees
only the top's ports. The slice's views come with it because the top's GDS,
netlist and SPEF refer to the slice as a cell.

The block is not signed off. The slice passes ``signoff`` whole and with the
release bars (records 021, 024, 025, 026 and 027; whole again on records
028 and 029). The top's last whole sign-off run, on record 029's top (commit
96303d9, routed by the router with no violation), met timing in both modes at
every corner and left the mutant score open, a ``tool:`` row (see the end of
this page).
Every figure below names the run that made it, and a figure that no run has
made yet is left out.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
databases, and ``make handoff-check`` reads them back in clean OpenROAD
sessions that load nothing but the ASAP7 platform's files and that folder. The
check times both levels in both modes at the slow and fast corners, the top
with the slice's Liberty and its own SPEF, and prints the worst setup and hold
slack of each session in a table. It fails on a missing view, on an SDC that
sources another file, and on any error of a session.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``eqm_top/eqm_top.gds``
     - Top layout with the eight slices' layout merged in
   * - ``eqm_top/eqm_top.lef``
     - Abstract of the top
   * - ``eqm_top/eqm_top.v``
     - Top netlist, with ``eqm_slice`` as a cell
   * - ``eqm_top/eqm_top_{slow,typical,fast}.spef``
     - Top parasitics
   * - ``eqm_top/eqm_top.{func,shift}.{slow,typical,fast}.sdc``
     - Top constraints for each mode and corner
   * - ``eqm_slice/eqm_slice.gds``, ``.lef``, ``.v``
     - Slice layout, abstract and netlist
   * - ``eqm_slice/eqm_slice_{slow,typical,fast}.lib``
     - Slice timing views, the ones the top was built and timed against
   * - ``eqm_slice/eqm_slice_{slow,typical,fast}.spef``
     - Slice parasitics
   * - ``eqm_slice/eqm_slice.{func,shift}.{slow,typical,fast}.sdc``
     - Slice constraints for each mode and corner

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The corners are SS at 0.63 V and 100 C, TT and FF.

Our own SDC files (:doc:`constraints`) take their port reference from the
sign-off tool's ``at_mean_arrival``. The hand-off copies must stand alone, so
``scripts/handoff/handoff_sdc.tcl`` loads each routed database with its
parasitics at one corner, measures each clock's mean arrival at that level's
registers in the same way, and writes it into the copy as a number in ps. Input
delays add the number and output delays subtract it. A comment in each copy
names the database, the corner and the commit. The copies also propagate every
clock, as the layout has its trees. Sign-off's own sessions count the ports from
the register nearest the mean, with that register's early and late arrival, so
the port slacks of a session on the copies differ from sign-off's by that
register's offset from the mean.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the top's
own registers, not from the clock pin. An input budget is the time after that
arrival by which the neighbour's data must be stable at our pin, and an output
budget is the time that the neighbour keeps for itself before the next edge at
its registers. The minimum external delay of every port is 0, so the data at
an input must not change before that arrival, and an output does not change
before the arrival of the edge that captures it.

For example, ``eqe_data`` has an output budget of 560 ps on the 1250 ps
``clk_dma`` period, so the block must drive it by 1250 - 560 = 690 ps after the
mean ``clk_dma`` arrival. With a mean arrival of 264.0 ps at the slow corner
(see below), that is 954.0 ps after the edge at the ``clk_dma`` pin.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge and layer
     - Budget
   * - ``clk_core``
     - in
     -
     - west, middle, M4
     -
   * - ``clk_dma``
     - in
     -
     - east, middle, M6
     -
   * - ``clk_ring``
     - in
     -
     - west, M4
     -
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - async
     - west, M4
     -
   * - ``rst_dma_n``
     - in
     - async
     - east, M6
     -
   * - ``cplS_valid``, ``cplS_data[127:0]``
     - in
     - ``clk_core``
     - north for S = 0 to 3, south for S = 4 to 7, M5, over slice S's own pins
     - 400 ps
   * - ``cplS_wake``
     - in
     - ``clk_core``
     - as ``cplS_data``
     - 550 ps
   * - ``cplS_ready``
     - out
     - ``clk_core``
     - as ``cplS_data``
     - 400 ps
   * - ``arm_valid``, ``arm_data[31:0]``
     - in
     - ``clk_core``
     - west, M4
     - 550 ps
   * - ``arm_ready``
     - out
     - ``clk_core``
     - west, M4
     - 550 ps
   * - ``eqe_valid``, ``eqe_data[255:0]``, ``eqe_addr[63:0]``
     - out
     - ``clk_dma``
     - east, M6
     - 560 ps
   * - ``eqe_credit``
     - in
     - ``clk_dma``
     - east, M6
     - 500 ps
   * - ``msix_valid``, ``msix_vector[7:0]``
     - out
     - ``clk_dma``
     - east, M6
     - 560 ps
   * - ``msix_ack``
     - in
     - ``clk_dma``
     - east, M6
     - 560 ps
   * - ``ring_in_data[15:0]``, ``ring_in_frame``
     - in
     - ``clk_ring``
     - west, M4
     - 5000 ps
   * - ``ring_out_data[15:0]``, ``ring_out_frame``
     - out
     - ``clk_ring``
     - west, M4
     - 5000 ps
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``clk_core``
     - as ``cplS_data`` of slice S for bits 4S to 4S+3
     - 450 ps in, 400 ps out
   * - ``scan_in[33:32]``, ``scan_out[33:32]``
     - in, out
     - ``clk_core``
     - west, M4
     - 450 ps in, 400 ps out
   * - ``scan_in[34]``, ``scan_out[34]``
     - in, out
     - ``clk_dma``
     - west, M4
     - 500 ps in, 560 ps out
   * - ``scan_in[35]``, ``scan_out[35]``
     - in, out
     - ``clk_ring``
     - west, M4
     - 5000 ps
   * - ``scan_en``
     - in
     -
     - west, M4
     - held at 0 in functional mode

In shift mode every input and output has a budget of 5000 ps against
``scan_clk``. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and
every output with a 10 fF load.

The transport engine must issue a CQE's write to host memory before it presents
the completion on ``cplS``, on the posted-write path that the EQE writes take,
and every CQ must have a power-of-two number of entries, at most 65,536. The
reasons are in :doc:`interface`.

Clock arrival at the ports
--------------------------

The budgets hold only while the neighbours' port registers see each clock at
the time that our registers do on average. The transport engines, the doorbell
source, the PCIe controller and the management complex must therefore clock
their port registers at the mean arrival below, measured from the same clock
pin edge. The specification gives no separate allowance for an offset, so an
offset comes out of the clock uncertainty, which must also hold the jitter. A
neighbour's register may lie at most 10 ps (the hold uncertainty) from the mean
in either direction, and on the setup side at most 30 ps for ``clk_core``,
35 ps for ``clk_dma`` and 300 ps for ``clk_ring``.

.. list-table:: Mean arrival at the top's registers, read by the hand-off script from record 029's top
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Latest clock pin, SS / FF
   * - ``clk_core``
     - 392.7 ps
     - 295.9 ps
     - 244.6 ps
     - 446.5 / 291.5 ps
   * - ``clk_dma``
     - 263.5 ps
     - 196.3 ps
     - 160.6 ps
     - 309.4 / 203.0 ps
   * - ``clk_ring``
     - 280.3 ps
     - 210.5 ps
     - 172.7 ps
     -

The mean arrivals come from the flow's final database and extraction (commit
96303d9's top, hand-off copies written by ``make handoff``; the clk_dma mean
rose from 232.7 ps on record 026's top, since its clock gates now have delays
ahead of them), and the latest clock pins from record 029's flat-timing run on
sign-off's extraction, counting the slices' registers and the SRAMs (the
latest ``clk_core`` pins are the EQ base and control RAMs' clocks). The specification's
limits are 595 ps for ``clk_core`` and 350 ps for ``clk_dma``. These figures
will change with the next routed top.

Inside the block
----------------

The ``clk_core`` trunk runs from the west root along the middle channel to one
tap per slice, where the slice's regional gate sits just inside its clock pin.
The specification asks for 220 to 280 ps from the root to every gate, with at
most 20 ps of spread. No top is signed off yet, so these come from the best
routed database: record 029's top (commit 96303d9, routed by the router with
no violation), in ``scripts/flat_timing.sh`` on sign-off's extraction at each
regional gate's clock pin:

.. list-table:: Root to each regional gate (ps), record 029's top
   :header-rows: 1

   * - Corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Spread
   * - SS
     - 240.1
     - 240.5
     - 243.9
     - 246.4
     - 246.3
     - 243.8
     - 240.2
     - 239.9
     - 6.5
   * - TT
     - 183.0
     - 183.4
     - 186.1
     - 188.5
     - 188.4
     - 186.0
     - 183.2
     - 182.9
     - 5.6
   * - FF
     - 153.0
     - 153.3
     - 155.7
     - 158.0
     - 158.0
     - 155.5
     - 153.1
     - 152.8
     - 5.2

Both the range and the spread are met at SS, the corner that the
specification judges (record 025's top, on a 0.16 um trunk, read 238.6 to
243.0 ps, spread 4.4).
Record 019's third top, with
three delay stages at the root, read 284.5 to 287.2 ps, and the tree step now
aims one stage lower.

A slice's budgets count from the mean arrival at its own registers, measured
from its clock pin. On the slice signed off in record 019, ``mean_clock_arrival``
on sign-off's extraction reads 169.7 ps at SS, 133.1 ps at TT and 114.3 ps at FF
in functional mode (212.8, 167.9 and 145.4 ps on record 017's slice, before its
SRAM clock pins had leaves of their own).
The slice's registers therefore see the clock at the tap's latency plus that
figure. The top's registers that face a slice must lie within these ranges of
it, or their paths must be shown by flat timing (:doc:`flat_timing`):

.. list-table::
   :header-rows: 1

   * - Registers
     - Allowed clock arrival
     - Limited by
   * - mean of the top's own ``clk_core`` registers
     - 40 ps before to 40 ps after the slices' mean
     - ``cplS_valid`` and ``cplS_wake`` setup (after), ``cplS_ready`` setup and the -25 ps input minimum (before)
   * - every top register on a slice's inner-edge port or ring port
     - 55 ps before to 25 ps after that slice's mean
     - the -25 ps input minimum (before), the -25 ps output minimum and the register's hold (after)
   * - neighbouring slices on the ring
     - the next slice at most 50 ps before or 65 ps after the previous one
     - ring setup over the 110 um hop (before), ring hold (after)

The slice's ports are listed in :doc:`interface`. Its event port is 35 bits
(``evq_data[34:0]``), but the slice databases of records 016 and 017 still
have the 163-bit port of the earlier event path, so their views do not match
that list until the slice is routed again.

Resets
------

Each reset pin is asynchronous and is synchronized inside the block in its own
domain and in every domain that shares a crossing with it. A reset must stay
asserted for 40 ns on ``rst_core_n`` and ``rst_ring_n`` and 5 ns on
``rst_dma_n``. Every ready falls before the logic behind it enters reset, so no
transfer is accepted into logic that is in reset. Edge numbers count rising
edges of the domain's clock from the first edge that samples the new level.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Lost
     - Kept
     - First transfer honoured after the reset ends
   * - ``rst_core_n``
     - CQ contexts, timer wheels, event and arm queues, EQ contexts, the tick
       period, EQEs in the FIFO that have not started to leave, a ring frame in
       the core part of the ring
     - an EQE whose first beat has left, credits, MSI-X state and table
     - an arm about 130 ``clk_core`` cycles after ``rst_core_n`` rises (edge 133
       in the testbench's sign-off runs), a completion about 260 cycles after
       it (edge 263)
   * - ``rst_dma_n``
     - the EQE FIFO and output, credits, MSI-X pending and window state, the
       MSI-X table, every EQ context
     - CQ contexts, timer wheels, event queues
     - ``eqe_credit`` and ``msix_ack`` from edge 4 after ``rst_dma_n`` rises
   * - ``rst_ring_n``
     - the frame being received or sent, and the frame in flight
     - everything else
     - ``ring_in`` word 0 from edge 4 after ``rst_ring_n`` rises

Software must set up every EQ again after ``rst_dma_n``. Events that the slices
produce for a cleared EQ meanwhile are dropped and counted. :doc:`interface`
gives the edges at which the readies fall and the other details.

Scan
----

The block has 36 scan chains, each within one clock domain. In shift mode ``scan_en`` is held high, every flop takes its
scan input, and every clock gate is forced open through its test-enable pin.
The chains shift at 100 MHz with ``scan_clk`` applied to all three clock pins.
The kit's scan flop has only an inverting output, so every stage inverts, and a
chain of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Parity
     - Source
   * - ``scan_in[4S+3:4S]`` to ``scan_out[4S+3:4S]``, slice S
     - ``clk_core``
     - 1,056 each
     - non-inverting
     - record 017, signed-off slice
   * - ``scan_in[32]``, ``scan_in[33]``
     - ``clk_core``
     - 1,564 each
     - non-inverting
     - record 029, ``scripts/scan_shift.sh top``
   * - ``scan_in[34]``
     - ``clk_dma``
     - 2,667
     - inverting
     - record 029
   * - ``scan_in[35]``
     - ``clk_ring``
     - 151
     - inverting
     - record 029

Note that in an OpenROAD or OpenSTA session of the shift SDC, the kit's
``ICGx*`` Liberty model loses its ``CLK`` to ``GCLK`` arc once ``SE`` is held
at 1 by case analysis, so the registers behind a clock gate have no clock
there. ``scripts/handoff/handoff_sdc.tcl`` therefore measures the mean arrival
with ``scan_en`` free, on the same tree, so that the shift copies count from the
same registers as the functional ones (201.1 ps at SS on the slice of record
018 in both modes; 258.9 ps over the ungated registers alone before this was
done). Shift timing in such a session still covers only the ungated
registers; signoff times the gated ones. We have not found a setting that keeps
the arc.

Management ring
---------------

A ring frame enters at ``ring_in`` on the west edge, visits the top's ring
node, then slices 0 to 7 in that order, and the ring node again, and leaves at
``ring_out`` on the west edge. Slices 0 to 3 stand west to east along the north
edge and slices 4 to 7 east to west along the south edge, so the ring is a
physical loop. The management complex must keep at most one frame in flight.

Layout
------

The slices route on M1 to M6, with their supply pins on their M6 straps. The
top routes up to M7, uses only M7 over the slices, and has its supply pins on
its M7 straps, which land on the slices' M6 pins. The completion and slice scan
ports stand on the north and south edges straight over the pins of the slice
that they feed. The clock root, arm doorbell, ring, resets of ``clk_core`` and
``clk_ring``, and the top's own scan chains are on the west edge, and the EQE,
MSI-X, ``clk_dma`` and its reset on the east edge.

Power and IR drop
-----------------

The static IR-drop limit of 3% is shared out as 2.0% for the slice, from its
own pins, and 1.0% for the top, because the drops of the two levels add.
Sign-off counts each single-port SRAM at 3 mW and each two-clock register file
at 2 mW.

.. list-table::
   :header-rows: 1

   * - Mode and level
     - Power
     - IR drop (limit)
     - Run
   * - functional workload, slice
     - 27.51 mW
     - 0.156% (2.0%)
     - record 017, slice sign-off
   * - functional workload, top (sign-off's ``power_mw``)
     - 264.9 mW
     - 0.90% on VDD and 0.88% on VSS (1.0%), met
     - record 029, whole sign-off of record 029's top
   * - shift
     - not measured
     - not measured
     -

The top's worst drop on record 026's second top was on VDD at the EQE FIFO's
third macro in the east column, and on VSS at a delay buffer of the clk_core
tree near the trunk's east end; on record 029's top sign-off names
``u_eqe_fifo.u_fifo_ram2`` for VDD and ``delaybuf_20_clk_core`` at (317.3,
125.0) um for VSS. The maps were not read.
Record 016's top read 2.10% and 2.51% before the east column's gaps got straps
(design review E).

Idle-to-load power
------------------

The specification asks that the standard-cell power with every slice idle be
at most 15% of the figure under the sustained workload.
``scripts/idle_power.sh`` takes both from gate-level simulations of the
testbench at the typical corner, with slice 0's activity standing for all eight
slices (:doc:`power`).

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - What happens
     - Standard cells, top with eight slices (record 029)
   * - ``workload``
     - 46817.5 to 60318.1 (13.5 us)
     - 8,000 cycles of sustained completions on every slice, then every
       completion solicited with the EQE output saturated
     - 80.803 mW
   * - ``idle``
     - 714.5 to 10714.5 (10.0 us)
     - no wake and no completions, every clock at its own period
     - 9.614 mW

The ratio is 12.09% on record 016's routed top, with the top's netlist and
parasitics from the flow and the slice's from its sign-off run. On the current
RTL it is 11.90% on record 029's top as routed (idle 9.614 mW, workload
80.803 mW; the top's own cells 7.352 and 10.244 mW), with the netlists and
parasitics of the sign-off runs of both levels (11.90% on record 028's top,
11.88% on record 026's second top); that top is not signed off.

What is not met
---------------

These items stand open in ``signoff/pending``, with figures of record 029's
top (commit 96303d9):

- the top's mutants (23 of 30 caught against 85%, a ``tool:`` row),
- the die's utilization at the start of placement (49.1% against 56%).

Record 026's second top missed hold (-0.4 ps on one functional path and
-25.8 ps in shift mode at FF) and the ``clk_dma`` skew (84.9 ps); on record
029's top sign-off meets hold at every corner (+1.05 ps worst, shift mode at
FF) and flat timing reads 49.6 ps of ``clk_dma`` skew.
