Top core-side units
===================

Six units of the top run on ``clk_core`` between the slices and the EQE FIFO.
The reset unit synchronizes the three reset pins and drives each slice's
``rst_n``. The tick unit counts out the microsecond tick. Arm doorbells enter at
the west end and travel east on one arm bus to a four-entry queue per slice.
Events leave each slice into a two-entry buffer at its tap, one round-robin
arbiter grants them onto a single event bus, and the EQ producer turns each
event into an EQE of two FIFO rows. All of them sit in the middle channel,
except the producer and its two context RAMs, which sit in the east column.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``eqm_reset``
     - ``u_reset``
     - Seven ``eqm_sync``, six copies of the core logic reset, the ``clk_dma`` and ``clk_ring`` logic resets, eight slice ``rst_n`` registers
   * - ``eqm_tick``
     - ``u_tick``
     - Period register (top register 0), counter, one tick register per tap
   * - ``eqm_arm_dist``
     - ``u_arm_dist``
     - Port register, arm bus (one stage per tap), eight ``eqm_queue`` of four arms, free counts per slice
   * - ``eqm_collect``
     - ``u_collect``
     - Eight two-entry event buffers, event bus (one stage per tap)
   * - ``eqm_arb``
     - ``u_arb``
     - Word counts per slice, producer credits, bus shadow, round-robin pointer
   * - ``eqm_eq_producer``
     - ``u_eq_producer``
     - Input queue of four events, ``u_eq_base_ram`` and ``u_eq_control_ram`` (``eqm_sp128x64_ram``), update and row registers, drop counter (top register 1)

``eqm_queue`` is the small circular queue used by the arm distribution and the
producer. Taps are numbered 0 to 3 from west to east, and tap p serves slices p
and 7 - p.

Resets
------

Each pin goes through a two-stage ``eqm_sync`` in its own domain, which gives
the port reset, and one more register, which gives the logic reset. It is also
synchronized into each domain that shares a crossing with it. Edge 1 is the
first rising edge of the named clock that samples the pin at its new level.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Follows the pin after edge
   * - ``core_port_rst``, ``dma_port_rst``, ``ring_port_rst``
     - own
     - 2
   * - ``core_rst``, ``core_tap_rst[3:0]``, ``core_east_rst``, ``dma_rst``, ``ring_rst``
     - own
     - 3
   * - ``dma_rst_in_core``, ``ring_rst_in_core``
     - ``clk_core``
     - 2
   * - ``core_rst_in_dma``
     - ``clk_dma``
     - 2
   * - ``core_rst_in_ring``
     - ``clk_ring``
     - 2
   * - slice ``rst_n`` (low while in reset)
     - ``clk_core``
     - 3

So the logic registers reset at edge 4 after the pin falls and run again from
edge 4 after it rises. ``arm_ready`` is cleared by ``core_port_rst`` at edge 3,
so no arm is taken from edge 4 on. The slice samples ``rst_n`` at edge 4 and
clears its ready register at edge 5, so no completion is taken from edge 6 on.

Core reset copies
~~~~~~~~~~~~~~~~~

The core logic reset is held in six flops rather than one. A single flop at the
west end would reset registers along the whole 480 um channel and in the east
column, and at the first placement of the top every failing ``clk_core`` path
started at it. Each copy is loaded from ``core_port_rst`` and is placed among
the registers that it resets:

.. list-table::
   :header-rows: 1

   * - Copy
     - Place
     - Resets
   * - ``core_rst``
     - west end
     - Ring node core side, tick counter and register 0, arm port register, free counts and ``arm_ready``, the management bus's west beat counter and done bits
   * - ``core_tap_rst[p]``
     - tap p
     - Arm bus stage, arm queues and pop return stage of tap p, event buffers of slices p and 7 - p, event bus stage p, tick copy p
   * - ``core_tap_rst[1]`` to ``core_tap_rst[3]``
     - taps 1 to 3
     - Also management bus register p in both directions, and the arbiter (tap 1)
   * - ``core_east_rst``
     - east column
     - EQ producer, EQE FIFO write side, MSI-X core side, the management bus registers of the east column
   * - ``slice_rst_n[s]``
     - tap of slice s
     - Slice s, one flop per slice

All copies follow the pin at the same edge, so the edge numbers above and the
crossing clears are as they were with one flop. Yosys merges flops that have
the same input, and it had turned the eight ``slice_rst_n`` registers into one.
Every copy therefore carries a ``keep`` attribute, which ``read_slang`` passes
on to the flop. In a netlist of the top mapped the way
``tests/units/top_core/cells.sh`` maps it, all 14 stay separate.

The net from ``core_port_rst`` to ``core_east_rst`` still crosses the die in one
cycle, but it has only the copies as loads. If it cannot be timed, the east
copy can be loaded from ``core_tap_rst[3]`` instead. The east column then
enters and leaves reset one edge later, which every port edge allows. The ten
runs of the top-level testbench passed in that form, with an event request
queue depth of 16.

Tick
----

The counter runs from 0 to the period register's value and then restarts, and
a register marks the tick, so a tick comes every period + 1 cycles (1,000 after
a core reset). The tick then passes one register per tap from west to east, so
slices 0 and 7 see it one cycle after the mark and slices 3 and 4 four cycles
after it. A period written below the running count ends the current interval
in the next cycle. Register 0 is read and written over the management bus and
answered in the cycle after the request.

Arm distribution
----------------

An arm accepted at edge E is held in the port register at the west end, which
is also the arm bus stage of tap 0. The bus moves one tap east per cycle, so
the queue of a slice at tap p takes the arm at edge E + 1 + p. The queue drives
the slice's ``arm_valid`` and ``arm_data`` (CQ bits 8:0, solicited-only bit,
consumer index), and pops when the slice's ``arm_ready`` is high.

``arm_ready`` has to come from a register and cannot wait for the taps, so the
west end keeps a count of free entries for each slice. The count drops when an
arm for that slice leaves the port register and rises when the slice pops one,
which the tap reports back west through one register per tap (p + 1 cycles for
tap p). The arm in the port register is not yet counted, and the arm taken at
the current edge is not known at all, so the rule is:

``arm_ready`` is high in the next cycle only if, for every slice, its free count
less any arm for it in the port register is at least 2, and the EQ context
sweep has finished since the last core reset.

A later sweep after a ``clk_dma`` reset does not close the port. With the rule,
a slice that stops taking arms holds four of them in its queue, after which
``arm_ready`` stays low for every slice until that slice takes one. For
example, after four arms to slice 3 with slice 3 stalled, an arm waiting for
slice 0 is not taken either.

Event collection and arbitration
--------------------------------

Each slice's event port ends in a two-entry buffer at its tap. The port uses
the registered-ready rule, so a word can arrive in the cycle after
``evq_ready`` falls. The buffer therefore sets ``evq_ready`` for the next cycle
only when the words it holds after this edge plus the current ``evq_ready`` are
at most 1. Every word that arrives is reported to the arbiter by a one-cycle
pulse (``arrived``).

The arbiter counts the reported words of each slice and grants one slice per
cycle, the lowest eligible slice above the last grant, or else the lowest
eligible slice. A slice is eligible when it has a reported word, the producer's
input queue has a credit, and its tap can use the bus in the next cycle. The
grant is a register that goes straight to the taps. The granted buffer puts its
oldest word, with the 3-bit slice number, on the event bus at the next edge.

The event bus has one register per tap. A stage takes the OR of the stage west
of it and the words of its own two slices, which are zero unless granted. This
works because the arbiter keeps a shadow of the bus one cycle ahead and never
grants a tap whose incoming stage will hold a word. The bus is zero when idle,
and it is flushed by the grants being low during reset, so its data registers
have no reset.

The south slices stand rotated by 180 degrees, and each slice's 35 event pins
are spread evenly about the middle of its inner edge, bit i at
``(i - 17) x p`` from the centre, where p is the event pin pitch of the slice's
pin plan. The pin of a south slice's bit ``34 - i`` therefore lies on the facing
north slice's bit i. A south slice's
word goes on the bus with its 35 entry bits in reverse order, so that each bus
lane takes bits whose pins face each other, and the bus output turns the word
round again when its slice number is 4 or more. The producer sees the words
unchanged. The bench's event tests catch a bus that leaves out the second turn.

A word taken from a slice at edge E reaches the producer's input queue at edge
E + 7 - p at the earliest (arrival pulse, count, grant, bus stage p, the stages
east of p, queue). The producer returns a credit when it takes an event from
its queue. The loop from a grant to its returned credit is up to nine cycles
for tap 0, so four credits allow about 0.44 events per cycle. The bench
measured 0.438 with all eight slices busy, which is above the 0.4 per
``clk_core`` cycle that the EQE output can take.

EQ producer
-----------

The producer alternates two kinds of edges, A and B. An event takes one of
each to be read and captured, and one of each to be written out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - A
     - Read both context RAMs at the head event's EQ (or start a management access). Update the control word of the captured event, and register row 1's index, vector, owner, the low 16 bits of the address and their carry. Write row 1 of the previous EQE to the FIFO.
   * - B
     - Capture both RAM read words, pop the head event and register its row 0. Write row 0 of the updated event to the FIFO, write its control word back, and register the upper 42 address bits.

The address is ``base + 64 * index`` with the base's bits 5:0 ignored. Its add
is split so that the carry from the low 16 bits reaches the upper 42 bits only
in the next cycle, through flags that mark groups of seven upper base bits as
all ones. The rows follow the EQE layout
of the interface, with the host address in bits 191:128 and the vector in bits
199:192 of row 1.

When the producer index wraps from ``2^log_size - 1``, it returns to 0 and the
phase flips. An event for a disabled EQ writes nothing and increments top
register 1, which saturates at 65,535 and is cleared by a write.

The read of the next event happens at the same A edge as the update of the
one before, so it misses that event's control write at the following B edge.
When both are on the same EQ, a flag set at the capture selects the updated
word instead of the RAM word. For example, with two events on EQ 5 back to
back:

.. list-table::
   :header-rows: 1

   * - Edge
     - First event
     - Second event
   * - A1
     - Read EQ 5
     -
   * - B2
     - Capture, pop
     -
   * - A3
     - Update (producer 7 to 8)
     - Read EQ 5, still producer 7
   * - B4
     - Row 0, control write
     - Capture, forward flag set
   * - A5
     - Row 1
     - Update from the forwarded word (8 to 9)
   * - B6
     -
     - Row 0, control write
   * - A7
     -
     - Row 1

Row 0 is written only when ``fifo_space`` is high. If it is low, the B edge
waits and nothing in the producer moves until it rises. Row 1 always follows in
the next cycle, because ``fifo_space`` counts an EQE from its row 0. The RAMs
are not enabled while the producer waits, so their read data stays valid.

A table access from the management bus (target 8, table 0 for the base, table
1 for the control word, address bits 6:0) stops new event reads and starts at
an A edge once no event is being read, captured, updated or written out. A
write is done at that edge. A read captures both words at the next B edge. The
access therefore never meets an event on its EQ, and it sees the table after
every earlier event. Each request is answered once, with a one-cycle
``mgmt_done_eq``, and the producer answers again only after ``mgmt_valid`` has
been low. Register 1 (target 10, table 0, address 1) is answered in the cycle
after the request.

Sweep
-----

Both context RAMs are written with zeros, one row per cycle and both RAMs in
parallel, after ``core_rst`` and after ``dma_rst_in_core``. After a core reset
the rows are written at edges 4 to 131 after the pin rises. ``arm_ready`` rises
after edge 132, so the first arm can be taken at edge 133. Management accesses
and events wait during a sweep.

A ``clk_dma`` reset alone also clears the producer's pipeline. An event that
has been captured, updated or partly written to the FIFO at that moment is lost
and not counted (two events at most), like the EQEs lost in the FIFO. Events in
the input queue and further upstream are kept, and after the sweep they are
dropped and counted because every EQ is now disabled.

Clock gates
-----------

The wide registers that hold a value for many cycles sit behind their own
``eqm_clock_gate``, with ``scan_en`` on the test enable, instead of a hold mux
on every flop. A hold mux costs three cells per bit with the flow's cell set,
so the gates save about 11,000 cells.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - Event buffer entries (35 bits)
     - 16
     - ``evq_valid`` and the write index
   * - Arm queue entries (26 bits)
     - 32
     - push and the write index
   * - Producer input queue entries (38 bits)
     - 4
     - push and the write index
   * - Producer capture registers (128 bits)
     - 1
     - B edge with a read in flight
   * - Row 0 registers (38 bits)
     - 1
     - pop
   * - Update and row 1 registers (111 bits)
     - 1
     - an event on an enabled EQ at an A edge
   * - Upper address bits (42 bits)
     - 1
     - row 0 written

Clock trunk route
-----------------

The ``clk_core`` trunk runs from the west port along the middle channel to the
four taps and on to the eight slices' clock pins. It is routed before any signal
net, so that it takes the straight way along the channel rather than the
detours that the congested channel leaves later. Routed with the rest, it
reached the regional gates at 345.6 to 385.0 ps (record 016).

``flow/scripts/top_trunk_route.tcl`` runs from the global-route hook. It finds
the trunk by walking back from each slice's clock pin through the buffers to the
first stage after the port and gives those nets a rule of 0.16 um width and
0.08 um spacing on M6 and M7 and twice the minimum spacing on M4 and M5. The
width is the technology's next allowed width above the minimum on M6 and M7
(0.032, 0.16, 0.288, 0.416 and 0.544 um in the LEF's width table), and beside
any wire wider than 0.033 um its spacing table asks 0.072 um. Until record 025
the rule was twice the minimum width and spacing (0.064 um), which sign-off's
deck marked 28 times on the trunk (M6.W.3, M7.W.3) and its routing check twice
(M6 spacing), on record 024's top. It then routes them
alone, globally and in detail, on M5 to M7. The flow's own global route takes
every other net around the finished wires, which it counts as used tracks and
leaves in place. The port's own net is routed with the rest: routed with the
trunk, it reached the three stages beside the west end but not the port pin on
M4 at the die's edge, with no violation counted, and signoff's lvs found the
open (record 019). The wide rule is kept off M4 and M5 because the router could
not keep the joints of wide wires and vias there rectangular, as the kit's LEF
requires. With the wide rule on every layer, 123 such violations (108 on M5)
were left after six iterations. The router still puts 152 um of the trunk's
641 um on M4 at the default width, most of it on the root stage.

Arrival at the slices' clock pins at the slow corner (the regional gate sits
just inside each pin):

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Arrival (ps)
     - Spread (ps)
   * - ``4_cts.odb``
     - placement estimate
     - 258.2 to 260.4
     - 2.2
   * - ``5_1_grt.odb``, trunk routed with the rest
     - global-route estimate
     - 295.9 to 308.7
     - 12.9
   * - ``5_1_grt.odb``, trunk routed first
     - global-route estimate
     - 247.0 to 248.8
     - 1.8
   * - ``5_1_grt.odb``, trunk routed first
     - trunk wires extracted (OpenRCX)
     - 222.4 to 224.0
     - 1.6

The global-route stage now takes about 41 minutes on four threads instead of
18, because the trunk's detailed route needs the pins' access points and the
flow computes them again for its own route. It left 1,875 tracks of overflow,
against 2,010 with the trunk routed with the rest.

The table is from record 017's top. On record 018's second top the trunk
routed first and extracted gave 204.6 to 206.8 ps, about 14 ps under the
220 ps floor, because the tree step had balanced the trunk and the top's
registers on the placement estimate for clock wires (M6), which reads 233.1 to
236.2 ps there. The tree step now estimates the trunk with figures of its own
(half of M6's resistance, 0.140 fF/um), which read 205.0 to 207.2 ps on the same
database, and puts delay buffers ahead of the root stage until the slices' pins
see 245 ps. On record 018's placement this took three stages of about 16 ps
each, to 254.7 ps, and set the top's registers' target to 458.7 ps (a tree step
run from commit 22497dd, record 019).

Verification
------------

``tests/units/top_core/run.sh`` builds and runs the unit benches with Verilator
(``--binary --timing``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
     - Result
   * - ``tb_reset``
     - Edge by edge: the core reset falling and rising with all its copies, the ``clk_dma`` and ``clk_ring`` resets falling, and the other domains' copies. ``arm_ready`` low at edge 4, an arm taken at the first ready edge, tick spacing at each tap for the reset period and a written one, the period restored by a core reset
     - pass, first arm at edge 133
   * - ``tb_arm``
     - 412 arms to random slices with free and randomly stalling slices, each delivered once and in order, no queue overflow, ``arm_ready`` never high with a queue at three entries, slice 3 stalled stopping arms to slice 0
     - pass
   * - ``tb_events``
     - Slices that obey the registered-ready rule, a FIFO model with its registered space flag, every EQE checked against a model of the EQ contexts: 13 events back to back on one EQ through three wraps, eight slices on one EQ, 300 mixed events with a disabled EQ and a slow FIFO, a management read in mid traffic, drop counter read and clear, a ``clk_dma`` reset sweep with 16 later events counted
     - pass, 0.438 events per cycle
   * - ``mutant_no_forward``
     - ``tb_events`` against a copy of the producer whose forward flag is never set
     - caught: 523 errors, the first on the second event on EQ 5 (index 0, expected 1)

The benches also check that no event buffer, bus stage or producer queue
overflows and that no grant reaches an empty buffer. They do not cover scan
shift, gate-level simulation or the real ring node, which the top-level
testbench drives.

``tests/units/top_core/cells.sh`` synthesizes each unit and ``eqm_top`` with the
slices as black boxes onto ASAP7 RVT at SS, the way the flow does it
(Kogge-Stone carries, the speed script, the flow's excluded cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``eqm_reset``
     - 64
     - 30
   * - ``eqm_tick``
     - 217
     - 39
   * - ``eqm_arm_dist``
     - 3,175
     - 1,054
   * - ``eqm_collect``
     - 2,198
     - 761
   * - ``eqm_arb``
     - 250
     - 37
   * - ``eqm_eq_producer``
     - 2,057
     - 504
   * - ``eqm_top`` (all top units, without the slices)
     - 25,427
     - 5,946

The table is from the RTL with the 35-bit events (record 018). Before, with
the completion record in every event, the collection unit had 8,800 cells and
3,321 flops, the producer 3,786 and 1,144, and the whole top 32,114 and 8,919.
The flow's own synthesis of the top counts 26,013 cells of the top's own
(record 018).

The requirements estimate 12,000 cells for the top's own logic. The arm
distribution's queues, the event collection, the MSI-X unit's window timers and
the management bus stages in the strips take most of the rest, so the planned
size is corrected to about 26,000 cells.

``tests/units/top_core/timing.sh`` times the top's netlist before placement at
SS with ideal clocks, no wires and fanout repaired. On the netlist with the
record in every event, the worst ``clk_core`` path was 843 ps (97 ps of slack),
from the forward flag through the low address add; it was not run again on the
35-bit events, whose change leaves that path alone.
The same path took 715 ps in the netlist from before the reset copies. The
producer's logic is the same in both, and ABC maps the add to a longer carry
chain in the newer one. Wire delay along the middle channel is not in these
figures.
