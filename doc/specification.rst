Pollino-EQM specification
=========================

Pollino-EQM turns the completions of the NIC's eight transport engines into
event queue entries (EQEs) and MSI-X interrupts for the host. A transport engine
reports every completion to its own completion slice. The slice keeps the
context of its 512 completion queues (CQs), counts completions against each
CQ's moderation threshold and timer, and decides when a CQ raises an event. The
top collects the events of the eight slices, writes each one as a 64-byte EQE
into one of 128 event queues (EQs) in host memory, and raises the EQ's MSI-X
vector with interrupt coalescing. Software sets up CQs, EQs and vectors over a
narrow management ring and re-arms each CQ with a doorbell after it has read
the CQ.

The block is built in ASAP7 at 1.0 GHz as two levels: eight copies of one
hardened completion slice (``eqm_slice``, instances ``u_slice0`` to
``u_slice7``) under a top (``eqm_top``). What is seen at the ports is specified
in :doc:`interface`; this page covers the structure, the clocking and the
floorplan, and the unit pages (:doc:`cq_pipe`, :doc:`slice`, :doc:`top_core`,
:doc:`top_io`, :doc:`macros`) cover each unit.

Data flow
---------

A completion enters slice S on ``cplS_data`` and goes through a two-entry skid
buffer into the context pipeline (``eqm_cq_pipe``). The pipeline reads the CQ's
64-bit context from one of four banks (two-port 128x64 register files, banked on
CQ bits 1:0), applies the moderation rules, writes the context back and, when
the CQ fires, pushes an event into the slice's event request queue
(``eqm_evq``). An event names the CQ, its EQ, the event type and the CQ's
producer index in 35 bits, and carries no part of the completion record, so the
event path from the pipe to the EQE FIFO stays narrow. Arms, timer fires and ring accesses share a second issue lane of
the same pipeline, the control lane. The timer wheel (``eqm_timer_wheel``) keeps
one bit per CQ in each of 64 one-microsecond slots, in two single-port 256x64
SRAMs, and hands the bits of each expired slot to the control lane as fires.

At the top, one register stage per slice collects its events at its tap in the
middle channel (``eqm_collect``), and one round-robin arbiter (``eqm_arb``) puts
the granted event on a single event bus that runs east. The EQ producer
(``eqm_eq_producer``) reads the EQ's context from two single-port 128x64 SRAMs,
builds the EQE, advances the EQ's producer index and phase, and writes the EQE
into the EQE FIFO (``eqm_eqe_fifo``), which is the crossing from ``clk_core`` to
``clk_dma``. The output (``eqm_eqe_out``) sends each EQE as two beats against
credits. When the last beat of an EQE has left, its vector becomes pending in
the MSI-X unit (``eqm_msix``), which raises interrupts with per-vector masks and
coalescing windows.

Arm doorbells enter at the west end, are decoded by CQ bits 11:9
(``eqm_arm_dist``) and travel east on one arm bus to a small queue per slice.
The management ring (``eqm_ring_node``) collects frames on ``clk_ring``, hands
them to ``clk_core``, sends them round slices 0 to 7 and then serves the top's
own tables over a narrow management bus that runs round the slices in the
port strips.

Rates
-----

Each slice takes one completion per cycle, 8 G completions/s in all. The EQE
output takes one EQE per two ``clk_dma`` cycles, 400 M EQE/s, and the EQ
producer takes one event per two ``clk_core`` cycles, 500 M events/s, so the
output is the narrowest point. Moderation is what brings the event rate under
it: with all eight slices busy, an average of at least 20 completions per event
keeps the output from backing up into the slices.

A completion that causes an event reaches the slice's event port six cycles
after it was accepted: skid register, bank address, bank data and hazard
compare, execute, write-back and event decision, queue, port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and reach
   * - ``clk_core``
     - 1.000 ns
     - Core PLL; enters mid west and runs east along the middle channel as a hand-placed trunk
   * - ``clk_dma``
     - 1.250 ns
     - PCIe controller; enters mid east and serves the east column only
   * - ``clk_ring``
     - 10.000 ns
     - Management complex; serves the ring node's front end at the west end
   * - ``scan_clk``
     - 10.000 ns
     - Shift mode only, on all three clock ports

The three functional clocks are asynchronous to each other. Setup uncertainty
is 30, 35 and 300 ps on ``clk_core``, ``clk_dma`` and ``clk_ring``, and hold
uncertainty 10 ps on every clock.

The ``clk_core`` trunk has four taps in the middle channel, each under a facing
pair of slices (0 over 7, 1 over 6, 2 over 5, 3 over 4), and each tap drives the
clock pins of its two slices. Just inside each slice's clock pin sits the
slice's regional clock gate. The top's own registers hang on a separate branch
from the root, delayed to match the slices' flops. Its leaves that the stock
tree leaves late, such as the management bus stages in the strips, and its
clock gates whose registers come late, such as the event collection's and the
arm queues' entries, are fed from the nearest trunk stage instead: each such
stage has one delay chain beside it, and each leaf or gate takes the clock from
the stage of that chain that brings its registers to the slices' mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Target
   * - Root to each regional gate
     - 250 ps
     - 220 to 280 ps, spread at most 20 ps
   * - Gate to slice flops
     - at most 320 ps
     -
   * - Insertion to any ``clk_core`` flop
     - at most 570 ps
     - 595 ps
   * - Skew within a slice
     - 60 ps
     - 80 ps
   * - Skew across the block
     - 60 ps plus 15 ps across the taps
     - 100 ps
   * - ``clk_dma`` insertion and skew
     -
     - 350 ps, 80 ps

The regional gate's enable is launched by registers on an ungated branch inside
the slice, which see the clock about 300 ps after the gate does, so the enable
path has about 650 ps. No port reaches the enable without a register. The wake
from the transport engine is registered on that branch: a wake in cycle N-1
sets the enable at edge N, and the gate passes edge N+1, which captures the
first completion, presented in cycle N.

Port delays count from the mean clock arrival at the port registers, not from
the clock pin. This is what lets ``cplS_ready`` leave a register whose clock
arrives late in the tree, and it assumes that the neighbours' registers are
clocked at a similar latency; :doc:`integration` gives the range.

Resets
------

Each reset pin is synchronized by two flops in its own domain and in every
domain that shares a crossing with it, and every register resets synchronously,
so that scan flops (which have no asynchronous reset) can replace them. A port's
ready falls on a clock edge at least one edge before the logic behind it enters
reset, and rises only after that logic is out of reset and its memories have
been swept to zero. :doc:`interface` lists the edge numbers and what each reset
alone loses.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Clocks
   * - CQ context banks
     - ``fakeregfile_128x64``
     - 4 per slice
     - one read and one write clock, both ``clk_core``
   * - Timer wheel
     - ``fakeram_256x64``
     - 2 per slice
     - ``clk_core``
   * - EQ context
     - ``fakeram7_128x64``
     - 2 at the top
     - ``clk_core``
   * - MSI-X table
     - ``fakeram_256x64``
     - 1 at the top
     - ``clk_dma``
   * - EQE FIFO
     - ``fakeregfile_64x64``
     - 4 at the top
     - write ``clk_core``, read ``clk_dma``

That is 48 macros in the slices and 7 at the top, 55 in all. Every memory is
used through a wrapper (``eqm_*_ram``) and simulated with the project's own
model, because the kit's models OR each write into the old word, have the wrong
ports, or are missing (:doc:`macros`).

Floorplan
---------

Utilization is standard-cell area (taps included) plus macro area over the core
area at the start of placement. The slice's figure is its own. The top's is the
die's, counting the cells and macros of both levels, because the die's cost is
what the target is for.

The slice is drawn with the intake at its outer edge. The completion port,
which carries the record's bits 13:0 into the slice, enters at the middle of
that edge, between the two flank columns of macros. The top keeps the record's
other bits at its own ports, unread. The four context banks stand in two columns on the west
and east flanks with their pins facing the middle, and the two timer banks sit
at the inner corners. The event queue and the port registers sit at the middle
of the inner edge. The event port's 35 pins are spread evenly about the centre
of that edge, bit 17 at the centre, between the timer banks. The clock pin sits
half a pin pitch east of the centre, between bits 17 and 18, and the other inner
ports stand in a row west of the event pins.

The top places slices 0 to 3 west to east along the north edge (R0) and slices
4 to 7 east to west along the south edge (R180), so the ring is a physical loop
and every intake faces its die edge. Port buffers sit in a strip along the north
and south edges. The top may use only M7 over the slices and M7 is vertical, so
every east-west net of the top runs in the middle channel between the two rows
or in those strips. The management bus, which has no load between the west end
and the east column, takes the strips, which leaves the channel to the event
bus, the arm bus and the clock trunk.
An east column holds the EQ producer, the EQE FIFO, the output and the MSI-X
unit, with the seven top macros stacked along the east edge and their pins
facing west. The west end holds the ring node, the arm decode and the clock
root.

Power
-----

Slices route on M1 to M6 with their supply pins on M6 straps; the top routes up
to M7 and joins the slices from M7. The static IR-drop limit of 3% is shared out
as 2.0% for the slice from its own pins and 1.0% for the top, since the drops
of the two levels add. Each single-port SRAM is counted at 3 mW and each
two-clock register file at 2 mW.

Scan
----

Each slice has four chains on the scan ports of its own die edge, and the top
four of its own (two on ``clk_core``, one on ``clk_dma``, one on ``clk_ring``),
so the top has 36 chains. Chains stay within one clock domain, chains of one
domain at one level are balanced within 10%, and no chain ends on a
synchronizer's first stage. Flops are swapped to their scan twins after the
floorplan and stitched by location after global placement. Every clock gate
takes ``scan_en`` on its test-enable pin, so in shift mode every gate is open.
