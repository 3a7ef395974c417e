Slice units
===========

A slice is the context pipeline (:doc:`cq_pipe`) with five small units around
it. The intake holds completions from the port, the timer wheel turns deadlines
into fires for the pipe's control lane, the event queue carries the pipe's
events to the port, the ring node serves management frames for this slice, and
the slice clock unit owns the regional clock gate and the reset stages. All of
them run on the gated clock ``clk`` and the logic reset ``rst``, except the few
registers named under `Clock gate and resets`_, which sit on the ungated branch
of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``eqm_intake``
     - ``u_intake``
     - Two-entry skid buffer that doubles as the completion input register, and the ``cpl_ready`` register
   * - ``eqm_timer_wheel``
     - ``u_wheel``
     - Time and scan pointers, set queue, two ``eqm_sp256x64_ram`` (``u_timer_bank0``, ``u_timer_bank1``)
   * - ``eqm_evq``
     - ``u_evq``
     - ``EVQ_DEPTH`` entries with two write ports, and the output register
   * - ``eqm_slice_ring``
     - ``u_ring``
     - Ring input register, one frame buffer, ring output register
   * - ``eqm_slice_clock``
     - ``u_clock``
     - ``eqm_clock_gate`` (``u_gate``), request registers, reset stages
   * - ``eqm_slice``
     - top
     - The arm register and ``arm_ready``, the ``slice_id`` register, and the wiring

Intake
------

A completion accepted at the port goes straight into the skid buffer, and the
head entry is what the pipe sees as ``cpl_valid``. ``cpl_ready`` is a register
on the ungated branch. At every edge it is set for the next edge if ``cpl_wake``
is high, the ports are open (see `Clock gate and resets`_), and the buffer will
have at least one free entry after this edge. With the pipe taking one
completion per cycle the buffer holds one entry and ``cpl_ready`` stays high.
An entry keeps only the 11 record bits that the slice reads: the local CQ
number (bits 8:0) and the solicited and error bits (12 and 13).

The pipe's ``cpl_hold`` is not used. As built, it stops the pipe in the same
cycle in which it is shown, so it cannot tell the intake a cycle ahead. Each
cycle in which the pipe holds therefore costs the port one cycle: the buffer
fills to two, ``cpl_ready`` is low for one cycle, and the next completion
follows.

Timer wheel
-----------

Layout
~~~~~~

The wheel keeps one bit per CQ in each of 64 slots. A slot is eight 64-bit
words, four in each bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Taken from
   * - Bank
     - CQ bit 8
   * - Word address in the bank
     - slot x 4 + CQ bits 7:6
   * - Bit in the word
     - CQ bits 5:0
   * - Ring address (table 1)
     - {bank, word address}, so CQ 0x1c5 in slot 10 is address 0x12b, bit 5

Pointers and the scan
~~~~~~~~~~~~~~~~~~~~~

The wheel counts owed slots rather than holding the time pointer T itself.
Each tick adds one owed slot. Whenever slots are owed and the previous scan is
finished, the scan pointer S moves to the next slot and one owed slot is paid.
The pipe sees ``slot_scan`` = S and ``slot_now`` = S + owed, so T - S is always
the lag. A tick that comes during a slow scan only raises the count, and the
scan then works through the owed slots one after another. A lag of 64 owes
every slot once, so the count stops there, and ``slot_now`` reads S + 63 from a
lag of 63 on, which sends every new deadline to the clamp slot.

Each bank scans its four words of slot S in turn. A word is read, cleared in the
next cycle, and two cycles after the read it lands in the bank's fire buffer.
The bank reads its next word only when that buffer has been emptied, so a slot
with no bits takes 12 cycles and a busy fire path simply slows the scan down.

Fires leave through one register towards the pipe, lowest bit first, in this
order: sets that are due (below), then bank 0's buffer, then bank 1's. Each fire
carries its slot, and the pipe drops the stale ones.

Set queue and merging
~~~~~~~~~~~~~~~~~~~~~

A deadline from the pipe is queued as its CQ and slot, in one of 12 entries.
A bank with nothing better to do picks its lowest queued entry, reads that word,
waits a cycle for the read data, and writes the word back ORed with every
queued entry for the same word, including entries that arrived during the read.
All those entries leave the queue together, so a burst of sets to one word costs
one read and one write. Set jobs start at most once per cycle, and when both
banks want one they take turns, so a single merge serves both banks.

``tset_room`` is high when at least six entries are free. The pipe can still
deliver six sets after it last saw room: one per stage between its issue and
the set register, and one more while its registered hold catches up. The queue
is checked by an assertion (``queue_never_full``).

Sets that are late
~~~~~~~~~~~~~~~~~~

A queued entry whose slot equals S is due. Due entries are never written to the
banks. They fire straight from the queue, ahead of the fire buffers. This covers
both cases of the specification:

* The scan takes the queued sets for its own slot, because an entry for slot
  S+1 becomes due the moment the scan moves to S+1.
* A set for a slot that is being scanned or has just been scanned arrives with
  slot = S and fires at once.

S does not move on while any entry is due, nor in a cycle in which a set for S
is arriving, so a due entry cannot fall behind the pointer. This relies on a
set reaching the wheel within 12 cycles of the pipe reading the pointers, since
S moves at most once in that time. The pipe as built takes one cycle.

Example (the case of design review finding R10): T = S = 9 and a completion in
cycle 999 starts a one-tick deadline, D = 10. The tick comes at the next edge.
If the set reached the bank first, the scan of slot 10 reads it. If it was still
queued, it becomes due when S moves to 10. If it arrived after S moved, it
arrives due. In each case the CQ fires during the scan that follows the tick.

Ring access and sweep
~~~~~~~~~~~~~~~~~~~~~

A ring access to table 1 is taken by the addressed bank as soon as that bank is
idle, ahead of scan words and sets. A write is done in the next cycle, a read
two cycles after it is taken, with the word in ``ring_rdata`` during the done
cycle. Because a set job keeps its bank from its read to its write, a ring
write never lands between the two and is never lost.

After reset both banks are written with zeros at 256 addresses in parallel.
Until then the wheel takes no work and ``tset_room`` is low.

Event queue
-----------

The event queue holds ``EVQ_DEPTH`` events in flops, plus the output register.
The pipe writes up to two events per cycle, and the completion lane's event is
stored ahead of the control lane's. ``evq_free`` is ``EVQ_DEPTH`` minus the
stored entries, registered. An event that the pipe presents in cycle 4 after
the completion was accepted is stored at the next edge and reaches the output
register at the one after, which meets the six-cycle figure of the
specification.

The output follows the registered-ready rule. At each edge the queue moves its
head into the output register only if ``evq_ready`` is high at that edge, and
``evq_valid`` is high for exactly one cycle per event. An assertion
(``no_overflow``) checks that the pipe never writes more than the queue can
hold.

Ring node
---------

The node holds one frame at a time. Its states are:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - Collect
     - Takes words from the input register. A word with ``ring_in_frame`` starts a frame, also in the middle of one. Words with no frame started are dropped.
   * - Request
     - For target = ``slice_id`` and table 0 or 1, presents the access to the pipe (table 0) or the wheel (table 1) until it is taken.
   * - Response
     - Waits for the done pulse, sets the done bit and, for a read, puts the word into data words 2 to 5. A write returns its own data.
   * - Send
     - Sends the six words under the registered-ready rule, ``ring_out_frame`` with word 0, and zero data between frames.

A frame for this slice goes on with its done bit cleared and reaches no table
when its table is 2 or 3, or when any of address bits 15:9 is set. Both tables
use address bits 8:0 alone, so 0x0205 in table 0 is beyond the table, not CQ 5.
Frames for other targets go on unchanged.

``ring_in`` follows the registered-ready rule, so a word can be shown only after
an edge at which ``ring_in_ready`` was high. The input register therefore sits
on the ungated branch and captures every shown word, and its valid bit is the
registered ``ring_in_valid`` that opens the gate. The collect logic takes the
word at the next edge. ``ring_in_ready`` is high whenever the node has no frame
and the ports are open, also while the gate is closed. A ready that fell with
the gate could never rise again, since no word would come to open it. Words
shown while a frame is held are dropped, which a sender that keeps one frame in
flight never does.

Clock gate and resets
---------------------

The gate's enable is an OR of registers on the ungated branch, so no port
reaches it without a register and its path needs no exception.

.. list-table::
   :header-rows: 1

   * - Register (ungated)
     - Input
     - Use
   * - ``rst_q1``
     - ``rst_n``
     - Low: every ready is forced low, the gate opens
   * - ``rst``
     - ``!rst_q1``
     - Logic reset of every other register, keeps the gate open
   * - ``wake_q``
     - ``cpl_wake``
     - Opens the gate for the first completion
   * - ``arm_q``
     - ``arm_valid``
     - Opens the gate for the arm transfer
   * - ``in_valid`` (ring node)
     - ``ring_in_valid``
     - Opens the gate for the collect logic
   * - ``tick_q``
     - ``tick``
     - Opens the gate, and is the wheel's tick
   * - ``busy_q``
     - busy of every unit, the four requests above, ``rst``
     - Keeps the gate open while anything is held or in flight
   * - ``cpl_ready``, ``arm_ready``, ``ring_in_ready``
     - as above
     - Port readies

The enable is ``!rst_q1 | rst | busy_q | wake_q | arm_q | in_valid | tick_q``,
and the gate's test enable is ``scan_en``. The requests go into ``busy_q`` too
because a unit reports busy only from the edge at which it takes the request,
and the gate must pass the edge after that.

A wake in cycle N-1 is sampled at edge N by both ``wake_q`` and ``cpl_ready``.
The gate then passes edge N+1, which takes the first completion. ``arm_ready``
is set only after an edge that saw ``arm_valid`` and a free arm register, so the
gate is always open for the transfer edge, and ``arm_ready`` is low while the
gate is closed. Once the last unit is idle, the gate passes one more edge and
closes.

Counting edges of ``clk_core`` from the first one that samples ``rst_n`` low:
``rst_q1`` falls at edge 1, every ready falls and ``rst`` rises at edge 2, and
the logic resets at edge 3 and after. ``evq_valid`` and ``ring_out_valid`` go
low at edge 3 with the logic; the top's receivers are in reset by then. With the top's two synchronizer stages
and its register stage in front, that is ``cplS_ready`` low from edge 6 after
``rst_core_n`` falls. After ``rst_n`` rises, ``rst`` falls at edge 2, and the
readies rise once the context sweep (128 cycles) and the timer sweep (256
cycles) are done, 259 cycles after ``rst_n`` rose in the smoke bench.

An idle slice must close its gate. The gate may pass no edge more than 64
cycles after the slice's last port activity, where an edge counts as activity
when, at that edge:

* ``rst_n`` is low, or rose at most 256 edges before (the sweeps),
* ``cpl_wake``, ``arm_valid``, ``ring_in_valid`` or ``tick`` is high,
* ``evq_valid`` or ``ring_out_valid`` is high, or
* ``evq_ready`` or ``ring_out_ready`` is low.

A slice with a deadline due is not idle either. A deadline is due from P - 1
ticks after it started until its fire has been worked, because the fires of a
slot, stale ones included, take the pipe's control lane with nothing at the
ports. The idle power target rests on this rule, since an idle chip is mostly
eight closed gates.

As built, the gate closes two edges after the last busy term falls, one edge
for ``busy_q`` and one for the latched enable. A tick is the usual last
activity. Its scan of an empty slot takes 12 cycles, so the gate passes edge 15
after the tick. Deadline sets queued behind that scan keep it open longer. By
our count the worst case is about 53 cycles: a scan, then twelve queued sets to
different words of one bank at three cycles each. The top-level testbench has
seen at most 17, and the limit of 64 leaves room above the worst case.

Clock tree
----------

The regional gate's tree clocks the gated registers and the six SRAMs, whose
ten clock pins (each context bank has a read and a write clock) count in the
slice's skew budget of 60 ps. Neither SRAM view gives its clock pin an
insertion delay (``fakeregfile_128x64`` and ``fakeram_256x64`` carry no clock
latency or clock tree path attribute), so the pin's arrival is the SRAM's
latency. The tree builder puts such pins on a macro tree of its own, here two
buffers deep against four to the registers, and its latency balancing found no
path in the gated tree (``CTS-0179``) and added nothing. On the tree step's
database the SRAM pins then spread from 216.0 to 266.6 ps while most gated
flops lay between 229 and 240 ps, and the routed top read 80.6 to 81.0 ps of
skew in every slice.

We therefore keep the SRAM clock pins off the nets that the tree builder sees
(``pre_cts.tcl``), so that it builds one register tree. ``post_cts.tcl`` then
gives each SRAM a leaf buffer of its own, of the same cell as the nearest
register leaf buffer and fed from that leaf's parent net, so that the SRAM sits
as deep in the tree as the flops around it. An SRAM that arrives more than
``EQM_LEAF_TOLERANCE`` (10 ps) after the gated flops' mean moves up one net
towards the root, and one that is that much early gets delay buffers ahead of
its leaf buffer, where each stage drives a single input. On the tree step the
four context banks, with two clock pins each, moved up a level and took one
delay stage each, and the timer banks stayed beside their leaves.

The same hook delays the ungated branch to the gated flops' mean. It used to
measure that mean once, while the pin's net still carried the long wire to the
ungated root buffer. The delay chain takes that load off the pin, which made
the gated flops 37 ps earlier, and the ungated registers ended up latest of
all. The mean is now measured again after every stage.

The figures below are the slice's own, at the slow corner with the SDC's
derates, as the latest rising arrival that ``scripts/clock_figures.tcl``
takes. The tree step uses placement parasitics, and the routed database the
flow's extraction after the ECO. Before is the slice build of record 017
(eight threads), after is our run from its placement (four threads), both
with ``OR_SEED=1``. The SRAM views are typical only, so the SRAM pin loads are
estimates.

.. list-table::
   :header-rows: 1

   * - Slice, slow corner (ps)
     - Tree, before
     - Tree, after
     - Routed, before
     - Routed, after
   * - Registers (gated and ungated)
     - 228.5 to 271.0
     - 192.8 to 210.5
     - 220.3 to 280.1
     - 185.3 to 208.3
   * - SRAM clock pins
     - 216.0 to 266.6
     - 204.7 to 212.7
     - 184.4 to 210.8
     - 197.9 to 202.6
   * - Skew over both
     - 55.0
     - 19.9
     - 95.7
     - 23.0
   * - Hold buffers inserted after the tree
     - 673
     - 162
     -
     -
   * - Hold buffers inserted at global routing
     -
     -
     - 172
     - 69
   * - Worst setup and hold slack after the ECO
     -
     -
     - 10.1 and 2.9
     - 10.7 and 8.4

The routed slice with the new tree and the chain order of :doc:`scan` (section
Chain order) reached no detailed routing violation after seven iterations, and
its four chains pass the shift simulation. With the new tree and the old chain
order, repair after the tree put in 304 hold buffers, so the chain order
accounts for 142 of the 511 fewer.

Size
----

Cell counts come from ``tests/units/slice/cells.sh``: Yosys with ``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` onto the ASAP7 RVT cells at SS,
with the macros as black boxes. The flow's own synthesis will differ. The pipe
is counted for the total and is described in :doc:`cq_pipe`.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``eqm_intake``
     - 110
     - 25
   * - ``eqm_timer_wheel``
     - 4,781
     - 579
   * - ``eqm_slice_ring``
     - 816
     - 173
   * - ``eqm_slice_clock``
     - 20
     - 6, and one clock gate
   * - ``eqm_cq_pipe``
     - 4,812
     - 893
   * - ``eqm_evq``, ``EVQ_DEPTH`` = 8, 16, 32
     - 1,884, 3,702, 7,209
     - 333, 615, 1,177
   * - ``eqm_slice``, ``EVQ_DEPTH`` = 8, 16, 32
     - 12,338, 13,856, 17,638
     - 2,041, 2,323, 2,885

Flattened into the slice the event queue costs about 220 cells per 35-bit
entry. The event queue's flops need a hold multiplexer each, since the kit's
flops have no enable. The flow's own synthesis, with the scan-ready flop set
and the buffers that it keeps, gives 14,639, 16,307, 17,967 and 19,517 cells at
depths 8, 16, 24 and 32 (record 018), so ``EVQ_DEPTH`` is 32, the depth nearest
the requirements' estimate of 20,000 cells within the accepted 8 to 32.

Verification
------------

``tests/units/slice/run.sh`` lints ``eqm_slice`` with ``verilator --lint-only
-Wall`` at ``EVQ_DEPTH`` 8, 16 and 32 and runs two benches under Verilator with
assertions on. Lint is clean apart from ``UNUSEDPARAM`` on constants of
``eqm_pkg`` that only the top uses, which the script switches off.

.. list-table::
   :header-rows: 1

   * - Bench
     - Covers
     - Result
   * - ``timer_wheel_tb``
     - The wheel alone, with the bench as the pipe: eight sets to one word, a one-tick deadline set in the cycle before a tick, a set for the slot just scanned, 40 ticks with fires held back and sets taking the clamp, then 264 ticks of random sets and fire back-pressure. Every fire is checked for its slot, for coming no earlier than its slot's scan and no later than the scan after it, and for exactly one fire per set. The scan pointer must step by one and ``slot_now`` - ``slot_scan`` must equal the owed count.
     - Pass, with 2,724 fires, 309 scans and 3 writes for the eight merged sets
   * - ``slice_smoke_tb``
     - ``eqm_slice`` with the pipe: ring write and read of table 0 and table 1, writes and a read beyond each table (addresses 0x0205, 0x8005 and 0x0329) followed by reads of the words they would have hit, a frame for another slice, a frame with an unknown table, a frame bit in the middle of a frame, one completion to its event with latency, eight completions under random ``evq_ready``, an arm to an idle slice, a ring frame to an idle slice, reset in the middle of a completion stream with the edges of ``cpl_ready`` and ``rst``, and the first completion after the sweeps. ``evq`` and ``ring_out`` are checked against the registered-ready rule throughout.
     - Pass. ``cpl_ready`` rises 259 cycles after reset, and the event is sampled at the port 7 edges after the accepting edge (offered after edge N+6).

The accesses beyond the tables were added with the address check. Before it,
``slice_smoke_tb`` failed with ``context write to 0205 done 1`` and ``CQ 5
context 0123456789abcdef after a write beyond the table``, since the node
used bits 8:0 and served the frame.

Two deliberate mutations were run once to see the benches fail. A tick ignored
while a scan is in progress made ``timer_wheel_tb`` fail with ``slot_now -
slot_scan is 0, owed 38``. A reset stage taken out of ``eqm_slice_clock`` made
``slice_smoke_tb`` fail with ``logic reset is 1 at edge 2 after rst_n fell``.

Not covered here: throughput of the slice port (the top-level testbench measures
it), scan shift, gate-level simulation, a lag of 64 or more slots, and ring accesses that collide with set jobs on the
same word.
