Verification
============

The top-level testbench (``tb/eqm_tb.sv``) drives every port of ``eqm_top`` and
checks what comes out against a reference model (``model/eqm_model_pkg.sv``).
Both were written from the Interface specification, the plan and the review
findings, not from the RTL. The slice has no bench of its own: it is tested
where it stands, as ``dut.u_slice0`` to ``dut.u_slice7``, by the same runs.

Bench
-----

Drivers and monitors work at the ports. Inputs change on the falling edge of
their clock and transfers are sampled on the rising edge, so the bench behaves
the same on RTL and on a netlist with no delays. Two checks that the ports
cannot show are bound into the slices in a separate build (see `Checks inside
the slices`_).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What it does
   * - Completion drivers
     - One per slice. Each sends a queue of directed records and then, if
       enabled, a stream over a list of CQs (in rotation or at random, with an
       optional gap and a share of solicited and error records). Wake rises one
       cycle before the first valid and falls after the last transfer. Bits
       127:14 of every record, which the block does not read, are random, so a
       design that lets them into an EQE fails.
   * - Host
     - Returns credits (at full rate up to 64 outstanding, one at a time at
       random, or none), acknowledges interrupts after 0 to 3 cycles, and arms a
       CQ a set delay after each of its EQEs, with the consumer index at the
       producer index that the model holds when the arm is sent.
   * - Ring driver
     - Sends one frame at a time and waits for it on ``ring_out``. The ring
       clock runs at 1.1 ns while tables are set up, to keep the runs short.
       The ``workload`` run measures at the real periods and ``idle`` runs at
       them throughout.
   * - Monitors
     - Check the port rules below in every cycle of every run, and hand each
       completed EQE to the model.

Port rules checked in every run:

* ``cplS_ready`` is never high at an edge unless ``cplS_wake`` was high at the
  edge before.
* A beat is sent only against a credit, with at most 127 outstanding.
* An EQE has its two beats in order, addresses ``base + 64 * index`` and 32 more,
  the owner bit equal to its EQ's phase and every field that the specification
  does not list at zero, beat 0's bits 127:0 included.
* ``msix_valid`` rises for a vector only if an EQE of that vector finished its
  last beat at an earlier edge than the rise and after the vector's last
  acknowledge, only if the vector is unmasked, and not before its window has run
  out. The vector holds until the acknowledge.
* A pending, unmasked vector whose window has ended raises an interrupt within
  4,000 ``clk_dma`` cycles (3,000 in ``msix``, 20,000 in ``workload`` and
  60,000 in ``eq_credit``).
* ``ring_out`` carries whole frames of six words, zero between frames, and each
  frame returns its header, tag and address unchanged. A frame for a missing
  target or table returns with done clear.

A run stops with ``BENCH FAIL`` after ten errors, and a watchdog ends it after
400 us of simulated time.

Checks inside the slices
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/eqm_watchers.svh`` holds two checkers, and ``tb/eqm_watch_bind.sv`` binds
them into every instance of a slice unit. Sign-off's design check rejects a
bench that reaches inside the design, and a bind counts, so the bench that
sign-off runs leaves the binds out and prints that the checks were not made.
``tb/run_watched.sh`` builds the same bench with the binds and runs all ten
runs, and ``slice_smoke_tb`` binds them too. The checkers count their errors
into the run's. Sign-off's mutant runs therefore do not see them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Checker
     - What it checks
   * - ``eqm_gate_watch``, in ``eqm_slice_clock``
     - The idle closing rule of the slice's clock gate (Slice units, Clock gate
       and resets): the gate's enable, seen while ``clk_core`` is low, may not
       let the gate pass an edge more than 64 cycles after the slice's last port
       activity. The bench marks a slice as having a deadline due over the
       model's fire window of each deadline (below). A run fails if a slice
       never stays idle long enough for a closing to be checked.
   * - ``eqm_bank_watch``, in ``eqm_cq_pipe``
     - A context bank read at an edge must be followed, in the next cycle, by
       S2 or K2 holding an operation on the CQ that was read, with the bank
       word as its source (CQ context pipeline, Completion lane and Control
       lane). A read that nothing takes fails.

The checkers use the units' own signal names (``enable``, ``bank_rd_en``,
``s2_select`` and so on), so a renamed signal stops the build of
``tb/run_watched.sh``. A renamed unit binds nothing, and the script then fails
on the line that says the checks were not made.

Reference model
---------------

The model keeps the 64-bit context of all 4,096 CQs, the two words of every EQ
and the MSI-X table. Completions and arms reach it at the edge at which the
port took them, and ring writes once the frame has come back.

The specification leaves the order of a completion and an arm, timer fire or
ring access on one CQ free. The model therefore keeps, for each CQ, a set of
possible histories. An arm is held back as a deferred operation from the edge
at which ``arm_ready`` took it. At each later completion on that CQ the history
splits into one copy that applies the arm first and one that still holds it.
After a settle time the arm is applied in every copy. Each event that leaves
the block removes the copies that did not predict it, and a ring read of the
context removes the copies that disagree with it. A run fails when no copy is
left. We take an arm as applied after every completion that was taken at the
same or an earlier edge, since its path through the tap queue is longer than
the completion's. A ring write to a busy CQ is held back in the same way from
the cycle at which its frame starts until the frame comes back.

An EQE names its CQ, event type, EQ and producer index, but not the completion
that caused it. Copies that differ only in where a ring write landed therefore
predict the same events, and only a ring read tells them apart. The host stops
arming a CQ before a ring write to it while it is busy and does not arm it
again in that run, because every arm would multiply the copies. With the host
arming again, ``bank`` grew one CQ to more than the model's limit of 512
copies.

.. list-table::
   :header-rows: 1

   * - Settle time of an arm
     - Where
   * - 48 cycles
     - Ordinary traffic
   * - 250 cycles
     - ``bank`` and ``arm_ring`` up to its last stage, which fill arm queues on
       purpose
   * - 4,000 cycles
     - The EQE-saturated phase of ``workload`` and all of ``eq_credit``, where
       arms wait behind full event queues

A timer fire is handled the same way. A deadline started by a completion at
cycle ``t`` with period ``P`` may fire from ``t + (P - 1) * tick - 8`` to
``t + P * tick + 200``, where ``tick`` is the tick register plus one. The
timer run narrows this to ``t + (P - 1) * tick + 2`` (the shortest path from a
decision to the port is 10 cycles) and ``t + P * tick + 80``, or ``+ 30`` while
one deadline per slice runs on a 200-cycle tick. While the scan may lag, a
deadline may fire from ``t`` on, because the clamp to ``S + 63`` can bring it
forward. Every event also has a due time after it became certain: 4,000
cycles, 20,000 in ``workload``, 60,000 in ``eq_credit`` and 60 to 400 in
``timer``, where a fire that comes a tick late fails. The last stage of
``timer`` allows 1,500 cycles, because 256 timer events leave together there
and the top sends one EQE per 2.5 core cycles.

Where the specification is silent we assumed:

* Every fire, by count, solicited or error bit, timer or arm, leaves the CQ with
  ``arm`` 0, ``pending`` 0 and ``timer_set`` 0.
* ``ring_out`` is idle from edge 5 after ``rst_ring_n`` falls, since no edge is
  given for it.
* A ring write returns its own data words.
* An MSI-X table access sent during ``rst_dma_n`` comes back, served or with
  done clear. The RTL returns it with done clear.
* A set costs one read and one write, so in the ``timer``, ``bank`` and
  ``arm_ring`` runs no completion waits more than 50, 200 and 200 cycles.

Runs
----

Signoff applies its mutants to one slice instance at a time, so every run that
exercises slice logic does so on all eight slices. Every run ends with a
drain: the streams stop, and the run waits until the model owes no event, no
interrupt is pending and no frame is in flight. Contexts and EQ control words
are then read back over the ring and compared with the model.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - Run
     - What it does and checks
     - Review
     - Figures
   * - ``workload``
     - 16 CQs per slice on 128 EQs and 128 vectors with windows of 8 to 39
       cycles. All eight slices get one completion per cycle at random over
       their CQs for 10,000 cycles at the real clock periods, threshold 32, with
       host arms after every event and credits at full rate. Then every
       completion is solicited and the host arms again after 10 cycles, which
       keeps the EQE FIFO full for 3,200 ``clk_dma`` cycles.
     - R1, R3
     - ``completions_per_slice_cycle``, ``dma_cycles_per_eqe``,
       ``workload_start_ns``, ``workload_end_ns``
   * - ``idle``
     - Every clock at its real period, no wake, no completion, no frame for
       10,000 cycles. ``arm_ready`` must stay high, every ``cplS_ready`` low, and
       nothing may come out.
     - R12
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``bank``
     - Eight patterns, each run by every slice in turn for 1,400 cycles: one CQ
       back to back, CQs 1, 2, 3 in rotation, three CQs of bank 1 in rotation,
       five CQs of bank 0 with arms to three more of that bank, two busy CQs of
       bank 2 with timer fires on two more, one CQ back to back with a ring write
       that lands among its completions, twelve CQs at random with thresholds 0
       to 5 and arm state 3, and five CQs of bank 0 with timer fires on two more.
       A completion and an arm on one CQ at the same edge run alongside. Each
       figure is the lowest rate of its pattern over the eight slices.
     - R1, R2
     - ``bank_*``
   * - ``timer``
     - On every slice: a tick of 200 cycles with one deadline per slice at a
       time, checked to within 30 cycles of its window; a tick of 100 cycles
       with five rounds of 20 one-tick deadlines started on consecutive cycles,
       each round 20 cycles later in the tick, so that a deadline starts in
       every cycle of the tick, the one before it included; two- and three-tick
       deadlines; two rounds of 16 deadlines to 16 different wheel words on
       consecutive cycles, each bit alone in its word, with both banks and all
       32 pairs of neighbouring bits used; then a tick of 20 cycles with
       periods up to 63 across two turns of the wheel, CQs that also fire by
       count (stale wheel bits) and solicited-only arms, which start no
       deadline. Last, still on the 20-cycle tick, three rounds 1,007 cycles
       apart of 32 one-tick deadlines per slice, four in each of the eight
       words of a slot, on consecutive cycles. They come faster than the wheel
       writes them, so sets are still queued when the scan reaches their slot
       and fire from the queue. The stage must give 768 timer events, one for
       each deadline.
     - R8, R10
     -
   * - ``eq_credit``
     - EQs of 2, 4, 8 and 32,768 entries, bases with bits 5:0 set, four slices
       into one EQ. Credits one at a time, so beat 1 waits. Then no credits for
       2,800 cycles while 56 armed CQs per slice fire once each, more events
       than a slice's event queue of 32, its tap buffer and its share of the
       EQE FIFO hold: every ``cplS_ready`` must fall and no beat may leave, while
       deadlines started on every slice are held up and the timer scan falls
       more than a turn behind. Then full rate. A disabled EQ drops four events
       and counts them in register 1, which a write clears.
     - R13
     -
   * - ``msix``
     - Vectors with no window, 300 and 500 cycle windows, a masked vector that
       is later unmasked (one interrupt) and masked again, 20 vectors with 500
       cycle windows so that more than 16 windows are wanted at once, and two
       EQs on one vector.
     - R3, R8
     -
   * - ``arm_ring``
     - Reads and writes of every table (CQ context and both timer banks of every
       slice, EQ base and control, MSI-X, the three top registers), missing
       targets and tables, a frame sent while one is in flight (dropped,
       register 2 counts it), a frame cut by a new frame bit. Arms and a frame to
       slices left idle for 600 cycles. Then, one slice at a time, arms to 15 CQs
       of bank 0 while its completions read that bank in every cycle, which
       fills its arm queue: ``arm_ready`` must fall, and an arm for the next
       slice waits with them. Last, arms that ride on a count fire: every
       slice arms a CQ with threshold 1 at the consumer index that its next
       completion brings, and four completions on that CQ follow back to back,
       taken 0 to 7 cycles after the arm. At one of these leads (two to five
       cycles in scratch runs, depending on the slice) the arm rides on the
       first completion, so the CQ is armed again by its own fire and must fire
       on the second completion too. Every slice must see such a lead, which
       shows as two count events.
     - R1, R11, R15
     - ``bank_five_cqs_with_queued_arms``
   * - ``reset_core``
     - ``rst_core_n`` for six ``clk_ring`` cycles while four slices stream,
       arms wait and the other four slices are idle, then again with the roles
       swapped. ``arm_ready`` must be low from edge 4 and ``cplS_ready`` from
       edge 6. After the release ``arm_ready`` may not rise before edge 128 (the
       EQ context sweep) nor ``cplS_ready`` before edge 256 (the timer wheel
       sweep), and the waiting completions and arms go at the first edge with
       ready high. A ring write sent during the reset must be served after the
       sweeps. Events from before the reset may leave only within 24 cycles of
       it. The tick register is back at 999 and the MSI-X table is kept.
     - R4, R5, R12
     - ``first_completion_edge_after_reset``, ``first_arm_edge_after_reset``
   * - ``reset_dma``
     - ``rst_dma_n`` in mid-traffic, until an MSI-X table read sent during it
       has come back (served, or with done clear, since the specification is
       silent). ``eqe_valid`` and
       ``msix_valid`` must be low from edge 4, a credit and an acknowledge are
       driven at edge 4 after the release, EQ control words and the MSI-X table
       read zero, and the edge-4 credit with one more must carry exactly one
       EQE. No EQE may be sent twice.
     - R4, R5
     -
   * - ``reset_ring``
     - ``rst_ring_n`` for six cycles while a frame is received, while one is in
       flight in the core part and while one is sent. Each time a frame is sent
       with word 0 at edge 4 after the release. Only that frame may come back,
       and traffic in the other domains goes on unchecked by the reset.
     - R4, R5
     -

The rounds of the phase sweep in ``timer`` were at first sent 1,000 cycles
apart. That is ten whole ticks, so every round met the tick at the same phase
and the sweep covered only 20 of the tick's 100 cycles. They are now 1,020
cycles apart.

Results
-------

Built with Verilator 5.046 and run by ``signoff run
signoff/eqm_slice.toml --only bench,coverage,mutants --out
build/tbwork/slice2``, which runs the same bench from the slice's
configuration. The seconds are each run's wall time without the build, on a
shared machine, so they vary with its load. The top's run
``build/tbwork/top2`` took 2.7 s for ``timer`` and 1.3 s for ``arm_ring``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Simulated (us)
     - Figures
   * - ``workload``
     - pass
     - 1.8
     - 69
     - 1.0000 completions per slice-cycle, 1.9994 ``clk_dma`` cycles per EQE
   * - ``idle``
     - pass
     - 0.2
     - 11
     -
   * - ``bank``
     - pass
     - 2.2
     - 84
     - 1.0 for every pattern with a stated rate of one, 0.9786 for five CQs of
       one bank with arms, 0.9964 with fires (16/17 is 0.9412)
   * - ``timer``
     - pass
     - 2.3
     - 112
     -
   * - ``eq_credit``
     - pass
     - 0.8
     - 46
     -
   * - ``msix``
     - pass
     - 0.5
     - 20
     -
   * - ``arm_ring``
     - pass
     - 0.7
     - 55
     - 0.985 for five CQs of one bank with queued arms
   * - ``reset_core``
     - pass
     - 0.5
     - 28
     - first completion at edge 263, first arm at edge 133
   * - ``reset_dma``
     - pass
     - 0.5
     - 19
     -
   * - ``reset_ring``
     - pass
     - 0.3
     - 11
     -

On the narrowed event path (35-bit events, ``EVQ_DEPTH`` 32) ``signoff run
--only design,bench`` passed every run at both levels with the figures of the
table unchanged. The bench's walls were 28 s for the ten runs of the slice's
configuration on a loaded machine, 11 s of it in ``bank``. On the narrowed
path every slice's gate stayed open at most 15 cycles after its last port
activity, 17 in ``timer``.

Every run also passed with six other seeds of ``$urandom`` (2 to 7) on the
bench built in ``build/tbwork/top2``, three of them with registers starting at
zero and three at all ones. Random starting values (``+verilator+rand+reset+2``) made the RTL's own
assertions fire at the first edge, before the synchronized reset had acted, and
signoff's gate-level runs failed that way in ``eqm_eqe_out`` from the first
random start. The assertions now start once their unit has seen reset (under
``SYNTHESIS``, so no logic changes). Sign-off's gate-level check of the slice
then passed all 20 runs: the ten runs on the synthesized and on the final
netlist, each from three random starts and from all ones (record 012). The top
has no final netlist yet.

Mutants and coverage
--------------------

The slice's figures come from ``build/tbwork/slice2`` (bench, coverage and
mutants in one run). The top's mutants come from ``signoff run
signoff/eqm_top.toml --only bench,mutants --out build/tbwork/top2`` and its
coverage from ``--only coverage --out build/tbwork/topcov``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26)
     - Control logic (bar 14)
     - Lines
     - Branches
   * - ``eqm_slice``
     - 26 of 30
     - 17 of 20
     - 99.6 % (566 of 568)
     - 99.2 % (264 of 266)
   * - ``eqm_top``
     - 25 of 30
     - 18 of 20
     - 99.4 % (1,306 of 1,314)
     - 99.2 % (587 of 592)

The figures above are from before the event path lost the record. The top
missed its bar over all modules by one mutant. We read each of its five
survivors in the RTL and found that it changes no port. This is not
proved, since signoff does not try the proof that would replace them at this
size.

* The event queue's busy in ``u_slice0`` and the OR of all busy terms in
  ``u_slice7`` held high, and the input of the registered wake in ``u_slice2``
  held high. Each only keeps a slice's clock gate open.
* Bit 2 of the word count dropped from the ring node's busy term in
  ``u_slice2``. The gate may then close for a cycle inside a frame, but the
  next word opens it again before the collect logic uses it.
* Read enable 1 of the context banks held high in ``u_slice2``. No stage takes
  the data of the extra reads.

The checkers of ``tb/run_watched.sh`` catch four of these five. Each mutant
was applied by hand, in its own slice, to a scratch copy of the narrowed RTL,
and the ``idle`` run of the watched build failed on it. The same build passed
all ten runs with the mutants off.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error in ``idle``
   * - Wake register input held high, ``u_slice2``
     - slice 2 clock gate passes edge 65 after the last port activity (408 ns)
   * - Event queue busy held high, ``u_slice0``
     - slice 0 clock gate passes edge 65 after the last port activity (408 ns)
   * - Busy OR held high, ``u_slice7``
     - slice 7 clock gate passes edge 65 after the last port activity (405 ns)
   * - Bank read enable 1 held high, ``u_slice2``
     - slice 2 context bank 1 row 0 read with no operation taking the word (88.5 ns)
   * - Bit 2 of the ring word count left out of busy, ``u_slice2``
     - none. ``idle`` and ``arm_ring`` pass, because the mutant only lets the gate close sooner.

Sign-off's own mutant runs use the bench without the binds, so these four stay
survivors there.

The branches left uncovered at the top are a control-lane branch that the
lane's load condition already covers, an MSI-X table access still outstanding
when the core side goes idle, two waiting states of the ring node's front end,
and a slice ring word that comes without a frame bit, which the top never
sends.

Survivors that a run could reach were answered with new patterns: lone wheel
bits over every pair of neighbouring bits (a fire index off by one), sixteen
deadlines to sixteen wheel words at once with a bound on how long a
completion may wait (sets that are never written), a ring write that always
rides on a completion, a control-lane result forwarded with pending above 63,
rotations of four to seven CQs around the write-back, one-tick deadlines in
every word of a slot, which leave due sets in the timer queue (bit 0 of the
index of the set that fires from the queue), and arms that ride on a count
fire (the reach of the next completion after a fire, compared with
``threshold <= 0`` instead of ``<= 1``).

The last needs a threshold of 1, the only value for which the two compares
differ. After a fire ``pending`` is 0, so the next completion reaches a
threshold of 1, and a CQ that a rider arms again in the fire's own step must
fire on it. With the mutant that completion does not fire and the CQ fires one
completion late. In ``build/tbwork/top2`` the mutant (drawn in ``u_slice7``)
is caught by ``arm_ring``. In scratch builds with the mutant placed in each of
the eight slices in turn and the RTL's assertions left out, as signoff leaves
them out, ``arm_ring`` failed every time, because the model saw a count event
at the third completion that no order of the arm allows. A scratch copy of the
stage that swept only leads 6 and 7 failed its own check (an arm between the
first two completions only in slices 3 and 4).

Findings
--------

The first runs on the RTL failed in three places. Each was settled by a change
to the RTL or to the specification, and every run now passes.

.. list-table::
   :header-rows: 1

   * - Run
     - What was seen
     - Settled by
   * - ``msix``
     - Vectors 24 to 30 got no interrupt for 3,000 ``clk_dma`` cycles while 16
       windows ran (core cycle 18,639). Over the run vectors 10 to 21 raised 9 to
       11 interrupts and vectors 24 to 30 raised 2 or 3.
     - The RTL: vectors with and without a window take turns with their own
       pointers.
   * - ``reset_core``
     - ``arm_ready`` rose at edge 133 after ``rst_core_n`` rose, after the EQ
       context sweep alone.
     - The specification: ``arm_ready`` rises after the EQ context sweep and
       arms wait in the tap queues until their slice is ready.
   * - ``reset_dma``
     - ``eqe_valid`` and ``msix_valid`` were still high at edge 4 after
       ``rst_dma_n`` fell.
     - The RTL: both clear at edge 3.

Not covered
-----------

* Saturation of the 16-bit counters in registers 1 and 2.
* The slice's own ports, such as the six-cycle limit from a completion to
  ``evq_valid``, which are not visible at the top.
* A real acknowledge at edge 4 after ``rst_dma_n`` rises: the reset clears every
  pending vector, so the acknowledge driven there meets no request.
* An arm that starts a deadline: under the moderation rules only a completion
  does, so the edge-of-tick case uses completions.
* Timer deadlines in the reset runs, whose dropped events would leave the model
  too many open orders to follow.
