Interface
=========

This page specifies what is seen at the ports of ``eqm_top`` and ``eqm_slice``
and what the registers and tables hold. It is the reference for the testbench
and the reference model. Cycle numbers count rising edges of the named clock.
A transfer on a valid/ready interface happens at a rising edge at which both
valid and ready are high.

Top ports
---------

Every port of the top is timed against the clock in the last column. The
resets are asynchronous pins and are synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - 1.0 GHz core clock, middle of the west edge
   * - ``clk_dma``
     - in
     -
     - 800 MHz PCIe-side clock, middle of the east edge
   * - ``clk_ring``
     - in
     -
     - 100 MHz management ring clock, west edge
   * - ``rst_core_n``, ``rst_dma_n``, ``rst_ring_n``
     - in
     - async
     - Active-low resets, one per clock domain
   * - ``cplS_valid``, ``cplS_data[127:0]``
     - in
     - clk_core
     - Completion record from transport engine S (S = 0 to 7)
   * - ``cplS_wake``
     - in
     - clk_core
     - Wake request of engine S, one cycle ahead of its first completion
   * - ``cplS_ready``
     - out
     - clk_core
     - Slice S accepts a completion
   * - ``arm_valid``, ``arm_data[31:0]``
     - in
     - clk_core
     - Arm doorbell
   * - ``arm_ready``
     - out
     - clk_core
     - The arm doorbell is accepted
   * - ``eqe_valid``
     - out
     - clk_dma
     - One EQE beat is sent in this cycle
   * - ``eqe_data[255:0]``, ``eqe_addr[63:0]``
     - out
     - clk_dma
     - Beat contents and its host byte address
   * - ``eqe_credit``
     - in
     - clk_dma
     - One beat credit returned by the receiver, one per cycle at most
   * - ``msix_valid``, ``msix_vector[7:0]``
     - out
     - clk_dma
     - Interrupt request for one MSI-X vector
   * - ``msix_ack``
     - in
     - clk_dma
     - The interrupt request is taken
   * - ``ring_in_data[15:0]``, ``ring_in_frame``
     - in
     - clk_ring
     - Management ring input
   * - ``ring_out_data[15:0]``, ``ring_out_frame``
     - out
     - clk_ring
     - Management ring output
   * - ``scan_en``, ``scan_in[35:0]``
     - in
     - scan_clk
     - Scan shift enable and chain inputs (``scan_en`` is 0 in functional mode)
   * - ``scan_out[35:0]``
     - out
     - scan_clk
     - Chain outputs

Completion record
-----------------

``cplS_data`` carries one 128-bit completion record. The block reads only the
fields below. The host reads the completion itself from its CQ, so the EQE of an
event names the CQ and its producer index and carries no part of the record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - CQ number. Bits 11:9 should equal S and are not read: slice S takes
       bits 8:0 as its local CQ number.
   * - 12
     - Solicited
   * - 13
     - Error
   * - 127:14
     - Not read

The completion interface is valid/ready. ``cplS_ready`` comes from a register
in the slice. The transport engine must hold ``cplS_wake`` high from the cycle
before it first raises ``cplS_valid`` after an idle period until its last
completion has been accepted. The slice never accepts a completion at edge N
unless ``cplS_wake`` was high at edge N-1, so a wake in cycle N-1 lets the first
completion go at edge N. With wake held high and no stall, one completion is
accepted at every edge.

Because an EQE points the host at the CQE instead of carrying the record, the
transport engine must have issued the CQE's write to host memory ahead of
presenting the completion on ``cplS``, on the posted-write path that the EQE
writes also take, so that PCIe's ordering of posted writes keeps the EQE behind
the CQE. Every CQ has a power-of-two number of entries, at most 65,536, so
that the host finds CQE ``producer - 1`` at slot ``(producer - 1) mod size``.

Arm doorbell
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - CQ number. Bits 11:9 select the slice.
   * - 12
     - Solicited only: the CQ is armed for solicited and error completions alone
   * - 15:13
     - Reserved, ignored
   * - 31:16
     - Consumer index: the host's index of the next CQE that it will read

The arm port is valid/ready. Each slice has a four-entry arm queue at its tap
in the middle channel. ``arm_ready`` cannot depend on which slice an arm is for,
so it is low whenever any slice's queue has fewer than two free entries. A
slice that is slow to take arms therefore stalls arms to every slice.

CQ context
----------

Each slice holds the context of its 512 CQs, one 64-bit word each. Software
writes the whole word over the ring before a CQ is used. After a reset every
word is zero, so every CQ is disabled.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``enable``
     - The CQ is in use. Completions, arms and fires for a disabled CQ are dropped.
   * - 2:1
     - ``arm``
     - 0 disarmed, 1 armed, 2 armed for solicited completions only, 3 as 1
   * - 3
     - ``timer_set``
     - A bit for this CQ is set in the timer wheel at slot ``deadline``
   * - 9:4
     - ``deadline``
     - Timer wheel slot of the pending deadline
   * - 15:10
     - ``period``
     - Moderation period in ticks (microseconds), 0 for no timer moderation
   * - 23:16
     - ``threshold``
     - Moderation count; 0 behaves as 1
   * - 31:24
     - ``pending``
     - Completions since the last event, saturating at 255
   * - 47:32
     - ``producer``
     - CQ producer index, incremented by every completion, wrapping at 2^16
   * - 54:48
     - ``eq``
     - Event queue that this CQ's events go to
   * - 63:55
     - reserved
     - Kept as written

Moderation rules
----------------

Each operation below reads the context, changes it and writes it back as one
step. Operations on one CQ take effect one after another, in the order in which
the slice takes them (see Ordering).

Completion on an enabled CQ:

#. ``producer`` increments and ``pending`` increments (saturating).
#. If ``arm`` is 1 or 3, the CQ fires when the completion has the error bit, has
   the solicited bit, or ``pending`` (after the increment) is at least
   ``threshold``. If ``arm`` is 2, it fires on the error or solicited bit alone.
   The event type is error before solicited before count.
#. A CQ that fires is left with ``arm`` 0, ``pending`` 0 and ``timer_set`` 0.
#. A CQ that does not fire, has ``arm`` 1 or 3, ``period`` not 0 and
   ``timer_set`` 0 starts its deadline: ``timer_set`` becomes 1 and ``deadline``
   is set as given under Timer wheel, and the slot bit is set.

Arm on an enabled CQ:

#. ``arm`` becomes 2 if the doorbell's solicited-only bit is set, else 1.
#. If the new ``arm`` is 1 and ``producer`` differs from the doorbell's consumer
   index, the CQ fires at once with event type arm, so that CQEs written before
   the host armed are not left without an event.

Timer fire of slot F for a CQ:

#. If ``timer_set`` is 1 and ``deadline`` equals F, ``timer_set`` becomes 0, and
   the CQ fires with event type timer if ``arm`` is 1 or 3 and ``pending`` is not
   0.
#. Otherwise the fire is stale (the CQ fired by count since) and is dropped.

An event carries the CQ number, its ``eq``, the event type and ``producer``
after the operation. Event types:

.. list-table::
   :header-rows: 1

   * - Code
     - Type
   * - 0
     - count
   * - 1
     - solicited
   * - 2
     - error
   * - 3
     - timer
   * - 4
     - arm

Timer wheel
-----------

Every slice has a wheel of 64 slots, one bit per CQ in each slot. The tick
advances the time pointer T by one slot (T starts at 0 when the slice's
``rst_n`` rises, and ticks during the sweeps advance it). Ticks that come while
the scan already lags 64 slots are not counted. Each slot
is scanned in order by a separate scan pointer S: a scan reads and clears the
slot and hands every set bit to the control lane as a fire. S follows T one slot
per tick when the control lane keeps up; when fires are held up (the event path
is full) S falls behind and then scans the slots it owes one after another until
it has caught up with T. No slot is skipped.

A deadline started with period P while the scan lags by L = T - S slots
(mod 64) gets slot D = T + P when L + P is at most 63, and D = S + 63 otherwise,
so that it is reached before the scan wraps. A deadline therefore fires at the
scan of slot D, between P - 1 and P ticks after the completion when the scan
keeps up, and never a turn of the wheel late. A set for a slot that the scan has
already passed, or is scanning, fires at once. The tick comes every 1,000
``clk_core`` cycles by default (see Top registers).

Event queues and EQEs
---------------------

The top holds 128 event queues. Each EQ has two context words, read and written
over the ring:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - base (table 0)
     - 63:0
     - Host byte address of entry 0; bits 5:0 are ignored
   * - control (table 1)
     - 15:0
     - ``producer``: index of the next entry to write, from 0 to size - 1
   * - control
     - 19:16
     - ``log_size``: the EQ has 2^log_size entries (1 to 15)
   * - control
     - 20
     - ``phase``: owner value written into the next EQE
   * - control
     - 28:21
     - ``vector``: MSI-X vector of this EQ
   * - control
     - 29
     - ``enable``
   * - control
     - 63:30
     - Reserved, kept as written

Events for an EQ that is not enabled are dropped and counted (top register 1).
For an enabled EQ the EQE is written at ``base + 64 * producer``. The producer
index then increments; when it wraps from size - 1 to 0, ``phase`` flips. The
host initializes ``phase`` to 1 and its ring to zero, and takes an entry as new
when its owner bit equals the value that it expects on this lap (1 on the first
lap, 0 on the second, and so on).

Every EQE is 64 bytes, sent as two 256-bit beats, beat 0 first. Fields not
listed are zero, beat 0's bits 127:0 among them. The host finds the completions
behind an event in the CQ that the EQE names: for a count, solicited or error
event, the completion that caused it is the CQE at producer index ``producer - 1`` of
that CQ.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 139:128
     - Global CQ number (slice number in bits 11:9)
   * - 0
     - 142:140
     - Event type
   * - 0
     - 150:144
     - EQ number
   * - 0
     - 167:152
     - CQ ``producer`` after the operation that caused the event
   * - 1
     - 15:0
     - EQE index in its EQ (the EQ ``producer`` at which it was written)
   * - 1
     - 255
     - Owner bit (the EQ's ``phase``)

``eqe_addr`` is the byte address of the beat: ``base + 64 * index`` for beat 0
and 32 more for beat 1.

EQE output and credits
----------------------

``eqe_valid`` is high for exactly one ``clk_dma`` cycle per beat; there is no
ready. The block sends a beat only while it holds a credit, and each beat uses
one. The receiver returns a credit by holding ``eqe_credit`` high for one cycle;
it may return one in every cycle. After ``rst_dma_n`` the block holds no
credits, and it can count up to 127 outstanding credits. With credits at hand
the two beats of an EQE go in consecutive cycles and EQEs follow one another
with no gap, so the output sustains one EQE per two ``clk_dma`` cycles. EQEs
leave in the order in which their events were taken at the top. Events from
different slices are taken round-robin, so their order is free; the events of
one CQ keep their order.

MSI-X
-----

Each of the 256 vectors has a table word, read and written over the ring:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``window``: coalescing window in ``clk_dma`` cycles; 0 for none
   * - 16
     - ``mask``
   * - 63:17
     - Reserved, kept as written

A vector becomes pending when the last beat of an EQE of an EQ with that vector
has been sent. A pending vector that is not masked and has no window running
raises an interrupt: ``msix_valid`` rises with ``msix_vector``, and both hold
until ``msix_ack`` is high at an edge. The ack clears the vector's pending bit
(an EQE that completes at that same edge sets it again) and, if ``window`` is
not 0, starts its window: no other interrupt for the vector is raised until
``window`` cycles after the ack. A pending bit that is set again during the
window raises one interrupt when the window ends. At most 16 windows run at
once; a vector that needs a window while 16 are running waits for one to end.
Among vectors that are ready at once the order is free. A masked vector stays
pending and raises its interrupt once it is unmasked.

So an interrupt never precedes the last beat of the EQE that caused it, every
pending and unmasked vector raises one, and one vector raises at most one
interrupt per window.

Management ring
---------------

The ring carries frames of six 16-bit words on ``clk_ring``. ``ring_in_frame``
is high with word 0 only; words 1 to 5 follow in the next five cycles. A frame
bit in the middle of a frame drops the partial frame and starts a new one. The
frame visits the top, slices 0 to 7 in order and the top again, and leaves on
``ring_out`` with ``ring_out_frame`` high on its word 0 and its words in six
consecutive cycles. Between frames ``ring_out_data`` is zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:12
     - Target: 0 to 7 slice, 8 EQ context, 9 MSI-X table, 10 top registers
   * - 0
     - 11:10
     - Table within a slice: 0 CQ context, 1 timer wheel; for target 8, 0 base and 1 control
   * - 0
     - 9
     - Write (1) or read (0)
   * - 0
     - 8
     - Done: set by the target that served the access
   * - 0
     - 7:0
     - Tag, returned unchanged
   * - 1
     - 15:0
     - Address
   * - 2 to 5
     - 15:0
     - Data bits 15:0, 31:16, 47:32, 63:48

Addresses: CQ context, the local CQ number (bits 8:0); timer wheel, bits
8:0 = {CQ bit 8, slot[5:0], CQ bits 7:6}, whose data bit i stands for CQ
{bit 8, bits 7:6, i}; EQ context, the EQ number (6:0); MSI-X table, the vector
(7:0); top registers, the register number. A read returns the word in the data
words, a write replaces the word. The served frame has its done bit set; a frame
for a target or table that does not exist, or with an address beyond its table
(any address bit set above the ones listed), returns with done clear and
changes nothing.

The management complex keeps at most one frame in flight: it sends the next
frame only after the previous one has come out on ``ring_out``. A frame that
arrives while another is in flight is dropped and counted (top register 2).
A frame in flight at ``rst_core_n`` may never come out, so the management
complex must not wait for it; a frame sent while the old one is still held is
dropped and counted. An access to the EQ context waits while the EQ producer
waits for room in the EQE FIFO, so it is answered only once the EQE output has
credits.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Number
     - Access
     - Reset
     - Meaning
   * - 0
     - read/write
     - 999
     - Tick period minus one, in ``clk_core`` cycles (bits 15:0)
   * - 1
     - read, write clears
     - 0
     - Events dropped for a disabled EQ (16 bits, saturating)
   * - 2
     - read, write clears
     - 0
     - Ring frames dropped because one was in flight (16 bits, saturating)

Ordering
--------

Requests that meet on one resource are resolved as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Completions on one CQ
     - Applied in arrival order, one per cycle, forwarded with no stall
   * - Completion and arm, fire or ring access on one CQ
     - Applied one after the other; the order is free, and the outcome is one of the two serial outcomes. A completion can wait in the intake for as long as the slice holds its pipe (event queue or set queue full), and such an operation can pass it meanwhile
   * - Arms, fires and ring accesses of one slice
     - Taken round-robin among the three sources; order between sources is free
   * - Events of one slice
     - Leave the slice in the order in which they were decided; events decided in one cycle by both lanes leave completion lane first
   * - Events of different slices
     - Round-robin at the top; order free
   * - Events on one EQ
     - Written in the order taken at the top; back-to-back events are forwarded
   * - Interrupts of different vectors
     - Order free
   * - Ring access and the block's own use of a table
     - Applied one after the other; the ring access sees the table as of some cycle during its service

Slice throughput and stalls
---------------------------

The completion lane takes one completion per cycle, also back to back on one
CQ. Arms, fires and ring accesses go through the control lane. A control
operation on a CQ that has a completion in flight rides on that completion and
needs no bank access. Any other control operation issues when the completion
lane does not read its bank in that cycle. Its write-back uses the bank's write
port in a cycle in which the completion lane does not write that bank, and
waits in a one-entry write buffer until then. A control operation that cannot
issue for 16 cycles, or whose write has waited 16 cycles, makes the slice hold
``cpl_ready`` low for one cycle to free the bank.

A completion reads its bank only when no operation on its CQ is in flight, so
a stream over four or fewer CQs of one bank leaves free read slots. A stream
that keeps five or more CQs of one bank in rotation reads that bank in every
cycle; it costs one cycle in 17 while control operations wait for that bank.
``cpl_ready`` is also low while the event queue or the timer wheel's set queue
cannot take what the operations in flight may produce. The rate of one
completion per cycle is met at the built ``EVQ_DEPTH`` of 32; at 8, this holds
``cpl_ready`` low for a cycle after some events leave the queue.

Without contention, an event decided by a completion accepted at edge N is
offered at the slice's event port (``evq_valid``) after edge N+6 at the latest.

Resets
------

Each reset pin is synchronized by two flip-flops in its own domain and in every
domain that shares a crossing with it. Let edge 1 be the first rising edge of
the domain's clock at which the pin is sampled at its new level. Every port's
ready falls, and every output that cannot be refused goes idle, at least one
edge before the logic behind it enters reset, and rises only once that logic is
out of reset and its memories have been cleared. All readies change only on
edges of their own clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``arm_ready`` low
     - from edge 4 after ``rst_core_n`` falls
   * - ``cplS_ready`` low
     - from edge 6 after ``rst_core_n`` falls
   * - ``eqe_valid`` and ``msix_valid`` low
     - from edge 4 after ``rst_dma_n`` falls (cleared at edge 3, one edge before the output logic enters reset)
   * - ``eqe_credit`` and ``msix_ack`` honoured
     - from edge 4 after ``rst_dma_n`` rises
   * - ``ring_out`` idle (frame and data low)
     - from edge 5 after ``rst_ring_n`` falls
   * - ``ring_in`` frame word 0 taken
     - from edge 4 after ``rst_ring_n`` rises
   * - ``arm_ready`` high again
     - after the EQ context sweep, about 130 ``clk_core`` cycles after ``rst_core_n`` rises; when ``rst_dma_n`` overlaps the core reset, after the sweep that follows the later rise; arms then wait in the arm queues until their slice is ready
   * - ``cplS_ready`` high again
     - after the slice's CQ context and timer wheel sweeps, about 260 ``clk_core`` cycles after ``rst_core_n`` rises

Each reset pin must stay asserted for at least four cycles of the slowest
clock among its own domain and the domains that share a crossing with it, so
that every end of its crossings sees it: 40 ns for ``rst_core_n`` and
``rst_ring_n`` (``clk_ring``), 5 ns for ``rst_dma_n``.

A transfer accepted before its ready fell is lost in the reset. What each reset
alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Loses
     - Keeps
   * - ``rst_core_n``
     - CQ contexts, timer wheels, event queues, arm queues, EQ contexts, the tick period, top registers 1 and 2, the EQEs in the FIFO that have not started to leave, a ring frame inside the core part of the ring
     - An EQE whose first beat has left (its second beat follows), credits, MSI-X state and table
   * - ``rst_dma_n``
     - The EQE FIFO and output (a second beat not yet sent is not sent), credits, MSI-X pending and window state, the MSI-X table, and every EQ context (see below)
     - CQ contexts, timer wheels, event queues, the top registers; events produced meanwhile for a cleared EQ are dropped and counted, except at most two events inside the EQ producer at the reset, which are lost without being counted
   * - ``rst_ring_n``
     - The frame being received or sent, and the frame in flight
     - Everything else

A reset of ``clk_dma`` clears the EQ contexts too. The EQEs lost in the FIFO had
already advanced their EQ's producer index, so the host would wait for ever at
the first lost entry. The EQs are therefore disabled and software must set up
every EQ again after ``rst_dma_n``.

A ring access that reaches the MSI-X table while ``clk_dma`` is in reset, or is
being served there when ``rst_dma_n`` falls, returns with its done bit clear
and changes nothing; one that reaches it after the reset waits for the table's
sweep.

Either reset of a crossing clears both of its ends, and the reading side stays
empty until both sides are out of reset. No EQE is sent twice and none is sent
stale. A ring frame that arrives while ``clk_core`` is in reset waits in the ring
front end until the core side is out of reset and its sweeps are done.

Slice ports
-----------

The slice runs on ``clk_core`` alone. Every input that the slice reads is
registered inside the slice and every output comes from a register, with two
exceptions: ``evq_ready``
and ``ring_out_ready`` go straight into the output control of the event queue
and the ring node, because under the registered-ready rule below a register on
them would cost a third buffer entry at every receiver. Their input budgets are
set for that (:doc:`constraints`). The top ties ``slice_id`` to the
slice's number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - Clock, and the core reset from a register stage at the top
   * - ``slice_id[2:0]``
     - in
     - Slice number, static
   * - ``cpl_valid``, ``cpl_data[13:0]``, ``cpl_wake``, ``cpl_ready``
     - in, in, in, out
     - Completion interface, as at the top, with the record's bits 13:0 only.
       Bits 11:9 are not read.
   * - ``evq_valid``, ``evq_data[34:0]``
     - out
     - Event request
   * - ``evq_ready``
     - in
     - Registered ready (see below)
   * - ``arm_valid``, ``arm_data[25:0]``, ``arm_ready``
     - in, in, out
     - Arm for this slice: bits 8:0 local CQ, 9 solicited only, 25:10 consumer index
   * - ``tick``
     - in
     - One-cycle pulse per tick
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_in_frame``, ``ring_in_ready``
     - in, in, in, out
     - Ring words from the previous node, ``ring_in_frame`` on word 0
   * - ``ring_out_valid``, ``ring_out_data[15:0]``, ``ring_out_frame``
     - out
     - Ring words to the next node
   * - ``ring_out_ready``
     - in
     - Registered ready (see below)
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan

``evq_data`` holds the local CQ number in bits 8:0, the event type in 11:9,
the EQ in 18:12 and the CQ producer index in 34:19.

On ``arm`` and ``cpl`` the slice's ready comes from a register and a transfer
happens at an edge at which valid and ready are high. On ``evq``, ``ring_in`` and
``ring_out`` the registered-ready rule applies instead, so that slices can be
chained with a register at each end: the sender raises valid after edge E only
if ready was high at edge E, and every word that it shows is transferred at the
next edge. A receiver that lowers ready must therefore take one more word.

While the slice's clock gate is closed, ``arm_ready`` is low. ``arm_valid``,
``tick``, ``cpl_wake`` and ``rst_n`` are registered ahead of the gate and open
it. The ring input register also sits ahead of the gate, so ``ring_in_ready``
stays high while the slice holds no frame, and a word that arrives opens the
gate before anything behind the register uses it. ``cpl_ready`` follows the registered
wake as described under Completion record.
