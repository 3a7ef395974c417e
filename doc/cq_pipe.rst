CQ context pipeline
===================

``eqm_cq_pipe`` holds the context of the slice's 512 CQs and applies every
completion, arm, timer fire and ring access to it. The context is 64 bits per
CQ in four two-port banks of 128 words (``u_bank0`` to ``u_bank3``, each an
``eqm_rf128x64_ram``), selected by CQ bits 1:0, with CQ bits 8:2 as the row.
Completions run down a fixed pipeline at one per cycle. Arms, fires and ring
accesses share a control lane, and each of them either rides on a completion
of the same CQ or takes a bank slot of its own. A CQ that is already in flight
is never read from its bank again. Its context comes from a result register
instead, and only the last operation of a run on one CQ writes the bank.

The moderation step itself is ``eqm_cq_step``, a combinational block that
applies a completion and then a control operation to one context word. The
pipe uses two copies, one for the completion lane and one for the control
lane.

Ports
-----

All ports are on the slice's gated clock ``clk``. ``rst`` is the slice's logic
reset, active high and synchronous.

.. list-table::
   :header-rows: 1
   :widths: 32 6 62

   * - Port
     - Dir
     - Meaning
   * - ``cpl_valid``, ``cpl_cq[8:0]``, ``cpl_solicited``, ``cpl_error``
     - in
     - Head of the intake's skid buffer (record bits 8:0, 12 and 13)
   * - ``cpl_take``
     - out
     - The head is taken at this edge if ``cpl_valid`` is high. It equals ``!cpl_hold``.
   * - ``cpl_hold``
     - out
     - From a register. High in exactly the cycles in which no completion is taken.
   * - ``arm_valid``, ``arm_cq[8:0]``, ``arm_solicited``, ``arm_consumer[15:0]``, ``arm_ready``
     - in, out
     - Arm source
   * - ``fire_valid``, ``fire_cq[8:0]``, ``fire_slot[5:0]``, ``fire_ready``
     - in, out
     - Fire source (timer wheel)
   * - ``ring_valid``, ``ring_write``, ``ring_cq[8:0]``, ``ring_wdata[63:0]``, ``ring_ready``
     - in, out
     - Context access from the ring node
   * - ``ring_done``, ``ring_rdata[63:0]``
     - out
     - One-cycle pulse when the access has been applied. The data is the word before a write, or the word read.
   * - ``tset_valid``, ``tset_cq[8:0]``, ``tset_slot[5:0]``
     - out
     - Start a deadline (at most one per cycle)
   * - ``tset_room``
     - in
     - The wheel can take six more sets, counting a set shown in the same cycle
   * - ``slot_now[5:0]``, ``slot_scan[5:0]``
     - in
     - The wheel's time pointer T and scan pointer S
   * - ``event0_valid``, ``event0_data[34:0]``
     - out
     - Event from a completion (``eqm_pkg::event_entry_t``)
   * - ``event1_valid``, ``event1_data[34:0]``
     - out
     - Event from an arm or fire, written after ``event0`` in the same cycle
   * - ``evq_free[5:0]``
     - in
     - Free entries in the event queue, not counting this cycle's writes
   * - ``swept``
     - out
     - The sweep after reset has finished and every context word is zero
   * - ``busy``
     - out
     - From a register. Something was in flight, buffered, sweeping or offered at an input in the previous cycle.

The readies of the three control sources come from a registered round-robin
grant and the control lane's own state, so none of them depends on an input
valid in the same cycle. Every event, deadline set and ring reply also leaves
from a register.

Completion lane
---------------

Cycles count from the one in which the completion is the intake's head.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Work
   * - 0
     - skid (intake)
     - The pipe takes the head unless it holds.
   * - 1
     - S1, bank address
     - Hazard compare against the operations in flight. The bank read is issued only if the CQ is not in flight.
   * - 2
     - S2, bank data
     - The bank word, or the newest result register of the same CQ, goes into the context register.
   * - 3
     - S3, execute
     - Completion, then a rider if there is one. The input is the context register or, through the one-cycle forward loop, the previous step's result.
   * - 4
     - S4, write-back
     - The result is written unless a younger operation on the CQ is in flight. Event, deadline set and ring reply are shown.
   * - 5
     - S5
     - The event queue holds the event. S5 and S6 keep the result for forwarding.
   * - 6
     - S6
     - The event is at the slice's ``evq`` port.

The kit's Liberty for ``fakeregfile_128x64`` gives a clock-to-out of 218 ps and
a setup of 50 ps. It is characterized at one point only (typical, 0.7 V,
25 C), so these figures are used for the slow corner too and every margin that
rests on them is an estimate. The bank output goes through a 4:1 bank select
and one forward select into the context register, and nothing else happens
in cycle 2.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

A read and a write of one row at the same edge return the old word, so an
operation's result only reaches the bank one cycle after write-back. We
therefore keep the bank out of the picture for any CQ that is still in flight.

The window. An operation in S1 (or in the control lane's issue stage) skips
the bank read when an operation on the same CQ is in S2, S3, S4 or S5, in K2 or
K3, or waits in the write buffer. S5 is in the window because a result in S4
is not written when a completion on its CQ is taken in the same cycle (below).

The sources. In cycle 2 the context register takes the newest of these results
for its CQ, in this order of priority:

#. S4 (executed in the previous cycle)
#. the control result register KR (executed in the previous cycle, or waiting to write, or written in the previous cycle)
#. S5
#. S6
#. the bank word

The select is worked out in cycle 1 from the registers that will hold these
results in cycle 2, so only a registered one-hot select meets the bank data.
If the CQ is still in S3 or K3 in cycle 2, its result is not ready yet. The
execute stage then takes S4 or KR through the forward loop in cycle 3, and the
loop select is registered in cycle 2. Two operations on one CQ never execute in
the same cycle, so S4 and KR never both match.

Each context word in the context registers, S4 and KR carries one more bit,
``reach``: one more completion would bring ``pending`` up to ``threshold``. It is
computed from the word when it is captured in cycle 2, and in the execute stage
for its result, so the count compare never sits in the forward loop. An
assertion checks in every execute step that the bit agrees with the word.

Write-back. An S4 result is written only if no younger operation on its CQ is
in S1, S2, S3 or K3, and no completion on it is being taken in this cycle. The
first part is registered in cycle 3. The second part only gates the bank's
write enable, which keeps the input path off the write data. A run of
completions on one CQ therefore reads its bank once and writes it once. A
younger operation that cancels a write always writes later itself, or is
cancelled by a still younger one.

The R2 case is CQs 1, 5 and 9 (all bank 1) in rotation. Each column below
shows the CQ held by a stage, with ``r1:5`` for a read of CQ 5 in bank 1 and
``w1:5`` for a write::

   cycle take |  S1  S2  S3  S4  S5 | ports
      0    1  |   .   .   .   .   . |
      1    5  |   1   .   .   .   . | r1:1
      2    9  |   5   1   .   .   . | r1:5
      3    1  |   9   5   1   .   . | r1:9
      4    5  |   1   9   5   1   . |
      5    9  |   5   1   9   5   1 |
      ...
      8    9  |   5   1   9   5   1 |
      9    .  |   9   5   1   9   5 |
     10    .  |   .   9   5   1   9 | w1:1
     11    .  |   .   .   9   5   1 | w1:5
     12    .  |   .   .   .   9   5 | w1:9

The second completion on CQ 1 is in S1 in cycle 4 while the first is in S4, so
it does not read. In cycle 5 it takes the first one's result from S5. Each CQ
is read once and written once, when its last completion is in S4.

Control lane
------------

Arbitration. A one-hot grant register picks arm, fire or ring. It moves to the
next valid source in the order arm, fire, ring after a transfer, or when the
granted source is idle, and otherwise stays. A source's ready is its grant bit
and a free control register C1.

Riding. An operation in C1 whose CQ is in S1 rides on that completion. It moves
into S2 with it and is applied in the same execute step, after the completion.
A riding arm compares the producer index before the increment with the
consumer index less one, which keeps the compare off the incrementer. A ride
needs no bank slot and no write of its own, and its event leaves on
``event1`` in the same cycle as the completion's event on ``event0``.

Issue. Any other operation issues from C1 into K2 when the completion lane does
not read its bank in this cycle and the control slot is free: K2 and K3 are
empty, and KR is empty, has just written, or writes or is dropped in this
cycle. An operation whose CQ is in the window issues without a read and takes
its context from forwarding in K2, by the same sources and priority as S2. The
control slot holds one operation at a time, so the lane runs at up to one
operation every three cycles, plus any number of riders.

Write buffer. KR holds the control result after K3. It writes in any cycle in
which S4 does not intend to write the same bank, and else waits. Because KR is
in the window and is a forward source, nothing can see a stale bank word while
it waits. KR is dropped without writing when a completion on its CQ executes,
since that completion has already taken KR's value and will write later.
After its write KR stays visible for one more cycle (``p`` in the traces) as a
forward source.

The R1 case, completions on CQ 5 in cycles 0 to 9 and an arm for CQ 9 (also
bank 1)::

   cycle take |  S1  S2  S3  S4  S5 |  C1  K2  K3  KR | ports
      9    5  |   5   5   5   5   5 |   .   .   .   . |
     10    .  |   5   5   5   5   5 |   9   .   .   . | r1:9
     11    .  |   .   5   5   5   5 |   .   9   .   . |
     12    .  |   .   .   5   5   5 |   .   .   9   . |
     13    .  |   .   .   .   5   5 |   .   .   .   9w | w1:5
     14    .  |   .   .   .   .   5 |   .   .   .   9w | w1:9
     15    .  |   .   .   .   .   . |   .   .   .   9p |

The run on CQ 5 reads bank 1 once (in cycle 1) and writes it once, in cycle 13.
The arm reads in cycle 10, and its result meets that write in cycle 13, so it
waits one cycle in KR.

The second-review case. Completions alternate between CQ 0 and CQ 4 (both
bank 0) and an arm for CQ 8 waits. Whether S4 writes bank 0 three cycles after
the arm issues depends on completions that have not arrived yet, so the issue
rule looks only at the read port and KR absorbs the write::

   cycle take |  S1  S2  S3  S4  S5 |  C1  K2  K3  KR | ports
      3    4  |   0   4   0   .   . |   8   .   .   . | r0:8
      4    0  |   4   0   4   0   . |   .   8   .   . |
      5    4  |   0   4   0   4   0 |   .   .   8   . |
      6    0  |   4   0   4   0   4 |   .   .   .   8w | w0:8
      7    4  |   0   4   0   4   0 |   .   .   .   8p |

Here every S4 result is cancelled by the next completion on its CQ, so the arm
writes at once. Had the stream stopped after cycle 3, S4 would have written
CQ 4 in cycle 6 and the arm would have waited one cycle.

Holds for the control lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

A control operation that cannot leave C1 for 15 cycles requests a hold of the
completion lane. The hold is in its 16th cycle, S1 is empty in its 17th, and it
issues then. A result that has waited in KR for 12 cycles requests a hold too,
because the gap takes four more cycles to reach S4, so it writes in its 17th
cycle. The two gaps line up: an operation that issued through a gap in S1 has
its K4 cycle in the same gap at S4.

Only a stream that reads one bank in every cycle causes this. A CQ is read
only if it was not taken in the four cycles before, so a stream over four or
fewer CQs of one bank leaves the read port free. A stream that keeps five or
more CQs of one bank in rotation reads and writes that bank in every cycle.
While control operations wait for that bank, it costs one cycle in 17::

   cycle take |  S1  S2  S3  S4  S5 |  C1  K2  K3  KR | ports
      3   12  |   8   4   0   .   . |  20   .   .   . | r0:8
     ...
     17    8  |   4   0  16  12   8 |  20   .   .   . | r0:4 w0:12
     18    .  |   8   4   0  16  12 |  20   .   .   . | r0:8 w0:16   hold
     19   12  |   .   8   4   0  16 |  20   .   .   . | r0:20 w0:0
     20   16  |  12   .   8   4   0 |   .  20   .   . | r0:12 w0:4
     21    0  |  16  12   .   8   4 |   .   .  20   . | r0:16 w0:8
     22    4  |   0  16  12   .   8 |   .   .   .  20w | r0:0 w0:20

The arm for CQ 20 waits from cycle 3 to 18 and reads in cycle 19. Its result
writes in cycle 22, when the gap is in S4.

Worst case. Without back-pressure from the event queue, a read slot comes
within 17 cycles and a write within 17 more after K3. One control operation
can therefore hold the lane for at most about 36 cycles (the previous
operation's three stages and its wait in KR, then its own wait for a read
slot), and a request waits behind at most the two other sources. Riders are
not delayed at all. When the event queue is full, control operations on arms
and fires wait for it like completions do.

Flow control
------------

Event queue. Every completion, arm and fire admitted to the pipe may add one
event. The pipe counts these in S1 to S3, on the riders in S2 and S3, in K2
and K3, and in the two event registers, and subtracts the count from
``evq_free``. At most two operations are admitted per cycle, and the hold for
the next cycle is decided a cycle ahead. Completions are therefore held when
the margin is below three, and arms and fires go ahead on a registered margin
of at least four, which leaves two after the worst cycle. Ring accesses make
no events and never wait for the margin.

Deadline sets. Only completions set deadlines, one per cycle at most from S4.
When ``tset_room`` falls, up to five sets can still follow: the ones in S4,
S3, S2 and S1 and the completion taken in the same cycle. So the wheel must
raise ``tset_room`` only while it can take six more sets, counting a set shown
in the same cycle.

Holds. ``cpl_hold`` is registered and high while the pipe sweeps, while the
event margin is below three, in the cycle after ``tset_room`` was low, and for
one cycle on each control-lane request above. It is shown in the cycle in which
it applies, so the intake must keep a free entry rather than use it a cycle
ahead.

Sweep. After reset all four banks are written with zero, row 0 to 127 in
parallel, in 128 cycles. Nothing is taken until ``swept`` is high.

Moderation step
---------------

The step follows the moderation rules of the interface specification. Points
that the rules leave to the implementation:

* Every fire (count, solicited, error, arm or timer) leaves ``arm``,
  ``pending`` and ``timer_set`` at 0.
* A rider is applied after its completion, so an arm can fire right after the
  completion fired and then give a second event.
* A completion on a disabled CQ changes nothing and makes no event, and the
  same holds for an arm or fire riding on it. A ring access works on any CQ.
* A completion that starts a deadline issues its set even when a riding ring
  write then clears ``timer_set``. The wheel's fire is then stale and dropped.

Timing estimate
---------------

The pipe was mapped alone to the kit's RVT cells at the slow corner with yosys
and ABC and then sized by OpenROAD's ``repair_timing`` without placement, asking
for 150 ps of slack. Wires are not counted and the figures are rough. Inputs
and outputs were given 300 ps of external delay. The mapped pipe has 5,153
cells (891 um2 of standard cells) besides the four banks, 1,399 of them
flip-flops.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Required
   * - Execute, forward-loop select to the S4 register
     - 980 ps
     - 990 ps
   * - Bank output to the context register and its ``reach`` bit
     - 733 ps
     - 981 ps
   * - Hazard compare to a bank's read enable
     - 540 ps
     - 950 ps
   * - Control issue to ``arm_ready``
     - 550 ps
     - 700 ps

The execute stage is the critical one, with the forward-loop select, the
increments and the final select on the fire decision. Its 10 ps of slack leave
nothing for wires or clock uncertainty, so the flow will have to use faster
cells on it.

Unit bench
----------

``tests/units/cq_pipe/run.sh`` builds ``tests/units/cq_pipe/cq_pipe_tb.sv``
with Verilator and runs it, in about ten seconds. The bench keeps a
behavioural model of all 512 contexts and follows the pipe's own order of
execution. At each execute step it checks that the step is the next taken
completion or control operation in order, that its input word equals the
model's context of that CQ, and then applies the moderation rules to the
model. Every event, deadline set and ring reply is compared with the model,
and at the end every bank word is compared with the model. The event queue and
the wheel's set queue are modelled with their sizes, and an overflow of either
is an error. Before each reset the banks are filled with random words.

``+seed=N`` changes the random traffic. ``+case=r1``, ``r2``, ``review`` and
``rotation`` run one of the traced cases above alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result (seed 1)
   * - Back to back, 200 completions on CQ 5 with arms and ring reads on it
     - 200 taken in 200 cycles, 32 riders
   * - Rotations of CQs 1, 2, 3 and of CQs 1, 5, 9
     - Model agrees
   * - Five CQs of bank 0 in rotation, arms for three other bank 0 CQs
     - 600 taken in 636 cycles, 36 holds, longest wait in C1 16 cycles
   * - Alternating CQ 0 and CQ 4, arms for CQ 8
     - 160 taken in 160 cycles, longest wait in C1 2 cycles
   * - Six CQs of bank 0 in rotation, arms on those CQs
     - 600 taken in 600 cycles, results wait in KR at most 2 cycles
   * - Arm just behind a run, five other bank 0 CQs in rotation
     - Longest wait in KR 16 cycles, 6 holds for KR
   * - Stale fires, ring reads, disabled CQs 100 to 103
     - No events for the disabled CQs, model agrees
   * - 3,000 random completions over CQs 0 to 11 with arms, fires and ring writes
     - Model agrees
   * - 2,000 completions over 160 CQs with timers, slow event and set queues
     - No overflow, 2,000 taken in 2,687 cycles, longest wait in C1 36 cycles

Runs with seeds 1 to 4 pass. The assertions in the RTL (one write per bank and
cycle, no load of KR while it is busy, no rider together with K3, the rider on
the completion's CQ, ``reach`` in agreement with the word, nothing taken during
the sweep, ``evq_free`` within ``EVQ_DEPTH``) are checked by Verilator in every
run.

The bench was run once on each of these changed copies of the pipe, and each
run failed:

.. list-table::
   :header-rows: 1

   * - Change
     - First error
   * - Bank word always replaced by S6 in the context register
     - Ring write on CQ 2 sees a stale word (setup)
   * - No S5 forward source
     - Completion on CQ 1 sees a stale word (R2 rotation)
   * - No forward loop in execute
     - Completion on CQ 5 sees a stale word (back to back)
   * - KR never dropped
     - Completion on CQ 8 sees a stale word (five-CQ rotation)
   * - KR writes even when S4 writes its bank
     - Assertion of one write per bank and cycle
   * - ``reach`` of a completion's result left unchanged
     - Assertion that ``reach`` agrees with the word

Not checked here: the pipe inside the slice, resets in mid-traffic, and any
timing beyond the estimate above.
