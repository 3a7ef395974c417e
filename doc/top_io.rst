Top crossing and output units
=============================

Four units of the top sit where its clock domains meet. The EQE FIFO carries
EQEs from the EQ producer on ``clk_core`` to the EQE output on ``clk_dma``. The
EQE output sends them as beats on credits and tells the MSI-X unit when the
last beat of an EQE has left. The MSI-X unit coalesces interrupts on
``clk_dma`` and keeps the MSI-X table, which the ring reaches from ``clk_core``.
The ring node joins the management ring on ``clk_ring`` to the slices and the
top's own tables on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clocks
     - Contents
   * - ``eqm_eqe_fifo``
     - ``u_eqe_fifo``
     - ``clk_core``, ``clk_dma``
     - Four ``eqm_rf64x64_ram`` (``u_fifo_ram0`` to ``u_fifo_ram3``), write and read pointers, clear flags
   * - ``eqm_eqe_out``
     - ``u_eqe_out``
     - ``clk_dma``
     - Two row registers, output registers, credit counter
   * - ``eqm_msix``
     - ``u_msix``
     - ``clk_dma``, ``clk_core``
     - ``eqm_sp256x64_ram`` (``u_msix_ram``), vector flags, 16 window slots, table access handshake
   * - ``eqm_ring_node``
     - ``u_ring_node``
     - ``clk_ring``, ``clk_core``
     - Ring input and output registers, one frame buffer per side, drop counter (top register 2)

Besides the ports that the units share with the top and with each other, three
outputs are there for observation: ``credit_count`` of the EQE output,
``sweep_done`` of the MSI-X unit and ``dropped_frames`` (register 2) of the ring
node.

Every crossing is either a two-stage ``eqm_sync`` or data that is held still
while a synchronized toggle or pointer says it may be taken. The data cases are
the FIFO rows (inside the register files), the table access request and its
read data in ``eqm_msix``, and the two frame buffers of the ring node.

Clearing a crossing
-------------------

Each crossing has two ends, and either reset clears both. Each end keeps a
clear flag, which is its own logic reset ORed with the other domain's reset
synchronized into it (for example ``wr_clear`` = ``core_rst`` |
``dma_rst_in_core`` at the FIFO's write end). The flag is a register, and it is
synchronized into the other end as well. An end is idle while its own flag or
the other end's synchronized flag is set. An idle end takes no work, and it
leaves idle only after the other end has finished clearing.

A pointer or toggle that the other end reads is never zeroed on the end's own
reset. It holds its value until the other end's clear flag arrives, which shows
that the reader is idle, and only then goes to zero. So a pointer never jumps by
several bits while anyone is looking at it, and a toggle never presents a stale
request after a one-sided reset.

We take the case of design review finding R4. ``rst_dma_n`` falls while the
FIFO holds EQEs 18 to 22 (rows 36 to 45). The read end clears at once and stops.
The write end sees ``dma_rst_in_core`` and stops too, but keeps its published
write pointer at 23 until the read end's clear flag reaches it, and then writes
zero. The read end zeroes its own pointer when the write end's flag reaches it.
Both ends leave idle only when neither flag is set any more, with both pointers
at zero, so none of EQEs 18 to 22 is sent after the reset.

This needs each reset pin to be seen by every domain that shares a crossing with
it, which is what the specification's minimum reset widths are for: 40 ns for
``rst_core_n`` and ``rst_ring_n`` (four ``clk_ring`` cycles), and 5 ns for
``rst_dma_n``, whose crossings are all with ``clk_core``.

EQE FIFO
--------

The FIFO has 64 rows of 256 bits, four register files side by side, and holds
32 EQEs. EQE k uses rows 2k (beat 0) and 2k+1 (beat 1). Both pointers count
whole EQEs, six bits with the wrap bit, and cross as Gray code through
``eqm_sync``.

Write end
~~~~~~~~~

The producer writes row 0 with ``fifo_last`` low and row 1 with ``fifo_last``
high in the next cycle. The write pointer moves, and its Gray copy is
published, at the edge that writes row 1, so the read end only ever sees whole
EQEs. A row 1 that does not follow a row 0 is dropped. This can only happen
after a clear cut an EQE between its rows.

``fifo_space`` is a register. It is high when one more whole EQE fits, counting
the rows written up to the edge that sets it and an EQE whose row 0 has been
written. The producer may write a row 0 in any cycle in which ``fifo_space`` is
high. The read pointer that it is compared with lags the read end by about
three ``clk_core`` cycles, which only makes it cautious.

Read end
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rd_available``
     - out
     - A row can be read in this cycle (low while the read end is idle)
   * - ``rd_row_select``
     - out
     - The row that the next read returns (0 or 1 of its EQE)
   * - ``rd_request``
     - in
     - Read one row at this edge
   * - ``rd_row[255:0]``
     - out
     - The register files' output, valid from the edge after the read and held until the next read
   * - ``rd_flush``
     - out
     - The read end is idle: EQEs not yet started must be dropped

The read pointer counts rows. An EQE's slot is freed, and the read pointer
published, at the edge that reads its row 1. If the read end alone clears, it
goes back to row 0 of the EQE it was reading, since that EQE has not started.

Clearing the FIFO
~~~~~~~~~~~~~~~~~

The FIFO adds two rules to the ones above. The write end's flag is
``wr_clear`` = ``core_rst`` | ``dma_rst_in_core`` | ``rd_clear_in_core``, so it
stays set for as long as the write end sees the read end clearing, which is
when it zeroes its pointer. And each end holds its copy of the other end's
pointer at zero while it is idle, in both ``eqm_sync`` stages and in the
converted register (``wr_eqe_in_dma``, ``rd_eqe_in_core``).

Together they fix the order at the read end. The last edge that zeroes the
write pointer comes one ``clk_core`` edge before ``wr_clear`` falls. The read
end leaves idle two ``clk_dma`` edges after it samples that fall, and only
then starts to sample the write pointer, so the first value it takes is zero
or a count of EQEs written after the clear. This does not depend on the reset's
width or phase, as long as the write end sees ``rd_clear`` at all, and the
shortest ``rst_dma_n`` keeps ``rd_clear`` high for about four ``clk_dma``
cycles.

Before these rules a short ``rst_dma_n`` could break that order. With ten EQEs
waiting and a 5 ns pulse, ``wr_clear`` fell at about the edge that zeroed the
write pointer, and the read end left idle one ``clk_dma`` cycle before
``wr_eqe_in_dma`` went from 10 to 0. It read the old row 0, and later sent it
as beat 0 of the first new EQE, together with that EQE's own beat 1.

The write end's copy of the read pointer rests on timing instead. The read end
zeroes its pointer about two ``clk_dma`` edges after ``wr_clear`` rises, and
``wr_clear`` stays up at least as long as ``rd_clear``, so the zero arrives
well before the write end leaves idle. A copy that came late would only hold
the producer back, because with the write pointer at zero any other read
pointer shows less space than there is.

EQE output
----------

The output takes rows from the FIFO into a row 0 register and a row 1 register.
An EQE starts only when both are full, because beat 0 carries the address that
the producer put in row 1, and a started EQE can then always finish. The
register files' output holds its last row while the row registers are full, so
it serves as one more stage and reads go on at one per cycle.

With credits at hand, the rows of consecutive EQEs flow like this:

.. list-table::
   :header-rows: 1

   * - Edge
     - Read
     - Row 0 register
     - Row 1 register
     - Beat out
   * - e
     - EQE n row 0
     -
     -
     -
   * - e+1
     - EQE n row 1
     - n
     -
     -
   * - e+2
     - EQE n+1 row 0
     - n
     - n
     -
   * - e+3
     - EQE n+1 row 1
     - n+1
     - n
     - n beat 0
   * - e+4
     - EQE n+2 row 0
     - n+1
     - n+1
     - n beat 1
   * - e+5
     - EQE n+2 row 1
     - n+2
     - n+1
     - n+1 beat 0

From e+3 on a beat leaves at every edge, which is one EQE per two ``clk_dma``
cycles.

Credits
~~~~~~~

``eqe_credit`` is registered first and then added to a seven-bit counter, which
is zero after ``rst_dma_n``. A beat may leave when the counter is not zero or
the registered credit is set. Since the credit register runs from edge 4 after
``rst_dma_n`` rises, a credit at that edge is counted. The counter is observed
on ``credit_count``. The receiver must not return more than 127 credits, and an
assertion checks this.

Beats
~~~~~

``eqe_valid``, ``eqe_data`` and ``eqe_addr`` come from registers. Beat 0 is row
0 unchanged, with address bits 191:134 of row 1 and zeros below. Beat 1 is row 1
with bits 199:128 (address and vector) cleared, and the same address with bit 5
set. Base bits 5:0 are ignored, as the specification says, so no adder is
needed. ``eqe_sent`` pulses with beat 1 and carries the vector from row 1 bits
199:192 on ``eqe_vector``.

Resets
~~~~~~

``dma_port_rst`` clears ``eqe_valid`` at edge 3 after ``rst_dma_n`` falls, one
edge before ``dma_rst`` clears the rest of the unit, so the port is quiet from
edge 4 on and a beat 1 that has not left by then is not sent. ``msix_valid`` is
cleared the same way. ``rst_core_n`` reaches the unit only as ``rd_flush``. The row
registers are then emptied, except the row 1 register of an EQE whose beat 0
has left, and that beat 1 still goes out on a credit. The credits stay.

MSI-X
-----

Each vector has four flags in flops.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - ``pending``
     - ``eqe_sent`` for the vector
     - The edge after the vector's acknowledge, unless ``eqe_sent`` for it came at the acknowledge's edge
   * - ``running``
     - The edge after the acknowledge, if the vector's window is not zero
     - The end of its window
   * - ``mask``
     - Every table write, from bit 16 of the written word
     - Every table write, and the sweep
   * - ``window_on``
     - Every table write whose window is not zero
     - Every table write, and the sweep

A vector is ready when it is pending, not masked and not running, and, if its
window is on, a window slot is free. The vectors form 16 groups of 16, and the
pick is round-robin in two steps. In every cycle the first group with a ready
vector, at or after the group pointer, is chosen and registered. With no
interrupt in service, the next cycle chooses the first ready member of that
group at or after the group's own member pointer, from the live flags, so a
group that has emptied in between picks nothing. Both pointers then move past
the pick.

Vectors with a window and vectors without one take turns, and each kind has its
own pointers. With one set of pointers, the frequent picks of vectors without a
window kept moving the pointer, so a slot that came free went to the same few
low vectors with windows, and the others waited without bound. Now a freed slot
goes round the vectors with windows in order, and vectors without a window get
at least every other pick.

The picked vector goes straight to ``msix_vector``. If its window is off,
``msix_valid`` rises at the same edge. If it is on, the unit reads the table in
the next cycle and raises ``msix_valid`` with the window length in a register
two edges after the pick. This is the only table read the unit makes for itself,
one per window. ``msix_valid`` and ``msix_vector`` hold until ``msix_ack`` is
high at an edge, and that edge clears ``msix_valid``.

``msix_ack`` arrives 560 ps into the 1,250 ps cycle, too late to reach the 256
``pending`` and ``running`` flags and the slot logic. It goes only into
``msix_valid`` and a register (``acknowledged``), and the flags change at the
next edge. That edge clears ``pending``, unless an EQE for the vector finished
at the acknowledge's edge, which a second register (``resent``) records. For a
window that is not zero it also sets ``running`` and starts a slot with
deadline = ``now`` + window, where ``now`` is a free-running 16-bit cycle
counter. The service stays raised until then, so the next pick, one edge later
again, sees the updated flags, and the acknowledged vector cannot be picked
from its old ``pending`` bit. A vector without a window that is pending again
raises ``msix_valid`` two edges after its acknowledge at the earliest, so the
port gives at most one interrupt per three cycles.

Each of the 16 slots compares its deadline with ``now`` and marks itself
expired when they match. One expired slot ends per cycle, lowest first, and
clears its vector's ``running`` flag. A window W therefore ends between W + 2
and W + 17 cycles after the acknowledge. The vector can be picked after that,
and its ``msix_valid`` rises two edges after the pick because its window is read
again. For example, a vector with window 100 acknowledged at edge 1000, and set
pending again during the window, raises ``msix_valid`` at edge 1106 at the
earliest.

Table port
~~~~~~~~~~

After ``rst_dma_n`` the unit writes zero to all 256 words, one per cycle, and
``sweep_done`` rises. Until then it picks nothing and takes no ring access.
After the sweep the window read has the port first and a ring access takes any
other cycle, so neither can starve the other. Read data goes straight into a
register.

Ring access to the table
~~~~~~~~~~~~~~~~~~~~~~~~

The unit answers management requests for target 9, table 0, addresses 0 to 255,
and takes bits 7:0 as the vector. The ``clk_core`` end copies the request into
registers and flips a request toggle. The ``clk_dma`` end sees the toggle
through ``eqm_sync``, copies the request, makes the access, and flips an
acknowledge toggle, with the read data already in a register. The ``clk_core``
end then takes the data and pulses ``mgmt_done_msix``.

A request that arrives while ``dma_rst_in_core`` is set is answered at once with
``mgmt_done_msix`` and ``mgmt_fail_msix`` both high. So is a request in flight
when either end starts clearing. In the few cycles after a clear, while the ends
come out of idle, a new request waits rather than fails. A write that was cut
may or may not have reached the table.

Ring node
---------

Front end on clk_ring
~~~~~~~~~~~~~~~~~~~~~

The ring input is registered, and from edge 4 after ``rst_ring_n`` rises the
register takes every word, so a word 0 at that edge is taken. The front end
collects a frame from its word 0 (``ring_in_frame`` high) and the five words
that follow. A frame bit in the middle of a frame starts again from that word.
A whole frame is in flight from its last word until its answer has left on
``ring_out``. Any frame bit that arrives while a frame is in flight is dropped,
and a drop toggle flips.

The front end hands the frame to ``clk_core`` with a request toggle and waits
for the acknowledge toggle. If the ``clk_core`` end is idle, a collected frame
waits before its toggle flips and goes once the core is out of reset. The
answer is copied from the core's frame buffer, which holds still until the next
request, and leaves as six words in consecutive cycles with ``ring_out_frame``
on word 0. Between frames ``ring_out_data`` is zero.

Core part
~~~~~~~~~

The core part copies the frame from the front end's buffer and sends its six
words to slice 0 under the registered-ready rule. It takes the six words that
come back from slice 7 into the same buffer, so each word is replaced only
after it has been sent. ``from_slice_ready`` is high whenever the core part is
out of reset, since one buffer always has room for the one frame.

Frames for slices are then handed back as they came. For targets 8 to 10 the
node either serves the frame itself or puts a request on the management bus.
It uses the bus only for requests that have an owner, and each owner must answer
every one of them.

.. list-table::
   :header-rows: 1

   * - Target
     - Table
     - Address
     - Served by
   * - 8
     - 0 or 1
     - 0 to 127
     - EQ producer
   * - 9
     - 0
     - 0 to 255
     - MSI-X unit
   * - 10
     - 0
     - 0
     - Tick (register 0)
   * - 10
     - 0
     - 1
     - EQ producer (register 1)
   * - 10
     - 0
     - 2
     - Ring node (register 2), without the bus
   * - anything else
     -
     -
     - Ring node, with done clear

``mgmt_valid`` holds until a done pulse and falls at the edge that samples it.
The answer sets the done bit, except a done with ``mgmt_fail_msix``, and a
read's data replaces words 2 to 5.

The EQ producer and the MSI-X unit sit in the east column, about 400 um from
the ring node, so the bus passes three registers in each direction and one
more in the east column. The bus has no load on the way, so it keeps out of the
middle channel, which is short of tracks: requests run along the north port
strip and answers along the south one, and the flow places each stage a
quarter of the way from the west end's middle to the east column's, hops of
about 160 um. The tick, at the west end, takes the bus directly.

Write and read data travel as four 16-bit beats, lowest bits first, to keep
the bus narrow (record 014). A west counter starts at beat 0 whenever
``mgmt_valid`` rises and steps every cycle while it stays up, so the beats
repeat in order for as long as the request waits. The east column writes each
beat into its place in the owners' write data and raises the owners' valids
once beat 3 has arrived. An owner's done starts four beats of its read data
west, and the done bits travel with the last of them. The west end shifts the
beats into one 64-bit register and registers the done bits once more, so the
ring node sees them together with the whole word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Cleared by
     - Request
     - Answer
   * - west
     - west end
     - ``core_rst``
     - beat counter
     - the done bits, and the read data register
   * - 1 to 3
     - port strips, north for requests and south for answers
     - ``core_tap_rst[1]`` to ``core_tap_rst[3]``
     - valid, target, table, write, address bits 7:0, beat number, 16 bits of write data
     - beat valid, ``mgmt_done_eq``, ``mgmt_done_msix``, ``mgmt_fail_msix``, 16 bits of read data
   * - east
     - east column
     - ``core_east_rst``
     - one valid for each owner, the fields shared, the write data
     - beat counter, the done bits, and the read data of the owner that answered

Each east owner has its own copy of the request valid, because together they
load about 100 registers. The MSI-X copy is set only for target 9, table 0,
and the unit gets that target and table as constants, so its launch of a
request starts at a flop. Only address bits 7:0 travel east, since the ring
node puts no request with a larger address on the bus, and the owners see bits
15:8 as zero. An owner sees a request seven edges after the ring node raises
it, and the ring node sees the done eight edges after the owner gives it. For
example, a write to register 1 raised at edge 100 reaches the producer's input
at edge 107, is answered at edge 108, and reaches the ring node at edge 116,
which lowers the request at edge 117. The producer's copy falls at edge 121,
and the producer ignores the request until then. The next request cannot
follow within these edges, because a new frame must first go round the slices.
The east column keeps the read data of the owner that answered in one 64-bit
register while its beats are sent.

Every stage follows the core reset pin at the same edge as ``core_rst``, so a
core reset leaves no request or done pulse on the bus.

Top register 2 counts drop toggles seen on ``clk_core``, saturating at 65535. A
write clears it. The toggle can flip at most once per ``clk_ring`` cycle, which
``clk_core`` samples about ten times, so no drop is missed.

Resets
~~~~~~

``rst_core_n`` loses a frame that has been handed to the core part. The front
end sees the core's clear flag and goes back to collecting. A frame collected
during the core reset waits in the front end, and reaches the slices once they
are ready to take ring words after their sweeps.

``rst_ring_n`` loses the frame being received or sent. A frame in the core part
is carried on round the slices and through the management bus, so that no word
is left in the ring, but its answer is dropped. A new frame from the ring waits
until the core part has finished with the old one.

Verification
------------

The unit benches are in ``tests/units/top_io`` and run with ``run.sh``
(Verilator, ``--assert``, seed 7). Each drives the units directly and checks
them against its own reference. The script first lints each unit with
``verilator --lint-only -Wall`` and elaborates it on Icarus, and all four are
clean.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it does
     - Result
   * - ``tb_eqe_path``
     - FIFO, EQE output and MSI-X on ``clk_core`` 1000 ps and ``clk_dma`` 1252 ps with an offset. Credit starvation between beats, a saturated window, ``rst_core_n`` alone while a beat 1 waits for its credit, ``rst_dma_n`` alone with a credit at edge 4, both resets overlapping, and the shortest ``rst_dma_n`` (5 ns) with the FIFO full and no credits, at ten phases from 0 to 900 ps after a ``clk_core`` edge. Every beat is checked for order, data, address and staleness, every interrupt against the beats already sent, and the credits against the receiver's count.
     - Pass. 1946 EQEs, ``dma_cycles_per_eqe`` 2.000 in the saturated window, 32 EQEs lost to each single reset, short ones included. Before the FIFO's clearing rules the short reset failed at 3 of the 10 phases (0, 300 and 800 ps), for example with ``stale EQE 1959`` and then ``beat 1 data``.
   * - ``tb_msix``
     - Table access right after reset, windows of 0, 1 to 7 and 290 to 510 cycles, four masked vectors then unmasked, 50 % EQE load on 32 and then 256 vectors, ``rst_core_n`` alone, a table access cut by ``rst_dma_n``, and 8 vectors without a window sharing the pick with 32 that have 200-cycle windows (twice as many as there are slots).
     - Pass. Vector 31 (window 510) got 9 interrupts in 4000 cycles of load. With shared slots each windowed vector got 19 to 20 interrupts in 6000 cycles, and vector 0 (no window) 51. The single-pointer pick of the previous version fails this case, with vectors 12 to 15 at 1 to 3 interrupts.
   * - ``tb_ring``
     - Frames to every kind of target through a slice stub with a random ready and management stubs, a failed MSI-X access, a dropped frame read from register 2 and cleared, ``rst_ring_n`` alone with a frame in the core part and a new word 0 at edge 4, ``rst_core_n`` alone with a frame in the core part and another arriving during the reset.
     - Pass. 88 answers.

The benches also pass with seeds 1 to 6.

Three deliberate mutations are built by ``run.sh`` on every run, and each must
be caught.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Caught by
   * - ``eqe_sent`` moved from beat 1 to beat 0
     - ``tb_eqe_path`` at 355.3 ns, an interrupt for vector 0 before the last beat of its EQE while the credits run out between the beats (the case of review finding R13)
   * - The MSI-X service ends at the acknowledge itself rather than at the registered copy
     - ``tb_msix`` at 893.5 ns, the unit's assertion that ``msix_valid`` shows a pending vector, because the vector was raised again from its old ``pending`` bit
   * - The EQE at the acknowledge's edge is forgotten (``resent`` ignored)
     - ``tb_msix`` at 9403.4 ns, vector 5 left pending and unmasked with no interrupt

Apart from the short ``rst_dma_n``, the benches do not reach the race that the
clear flags close, where one end clears a few cycles before the other sees the
reset. With the bench's reset stages, both ends clear within a cycle or two of
each other. Either of the FIFO's two clearing rules alone also passes the short
reset case, so the bench does not tell them apart. A version that
zeroes the write pointer on its own reset still passes, and so does one that
zeroes the ring request toggle on its own clear. These rules rest on the
reasoning under `Clearing a crossing`_. The benches do not run the four-state
reset simulation or gate-level netlists either.

Size and timing
---------------

Each unit is synthesized alone with Yosys onto ASAP7 RVT cells at SS, with the
macros as black boxes, and timed unplaced in OpenROAD with drivers resized but
no buffers (``tests/units/top_io/synth.sh``). The slack is the worst over the
unit's clocks, with 35 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Unbuffered slack (ps)
   * - ``eqm_eqe_fifo``
     - 248
     - 68
     - 437
   * - ``eqm_eqe_out``
     - 2698
     - 844
     - -1623
   * - ``eqm_msix``
     - 9865
     - 1932
     - -181
   * - ``eqm_ring_node``
     - 1481
     - 298
     - -13

Without buffers, nets with hundreds of loads take most of the time. The worst
path of ``eqm_eqe_out`` is six cells deep, with two such nets (the beat choice
to the 256 output and row register selects) at about 1 ns each. The worst path
of ``eqm_msix`` runs from the registered group through the member pick to the
member pointers, with the fan-out of the group number into the 256-bit select. These
figures are estimates only, and the placed design will show whether they
close.

The estimate gives the ports no external delay. Timed once more with
``msix_ack`` at a 500 ps input delay (its budget is now 560 ps, and this
estimate was not repeated at 560 ps), the ack reaches two endpoints
(``msix_valid`` and ``acknowledged``) with 601 ps of slack. Before the ack was
registered it reached 916 endpoints, the worst at -489 ps. The registered
``acknowledged`` has a whole cycle to the 256 ``pending`` bits, -78 ps in the
same unbuffered estimate, which is within the -181 ps of the unit's worst
path.

Most of ``eqm_msix`` is the four flags of 256 vectors with their decoders, the
pick with its 136 pointer flops, and the 16 window slots (384 flops). Most of ``eqm_eqe_out`` is the two
row registers and the output registers.
