Design review
=============

The plan was reviewed by reading it against the requirements, before design
work started, and again later by a second reading. Each row below is a case that
broke the plan as it then stood, with the fix now in the design and the test or
run that covers it. Bench runs are named by their ``+test=`` argument
(:doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A run of completions on one CQ reads its bank once but writes it every
       cycle, so a control operation that found the read port free writes in the
       same cycle as the run's last write-back and one write is lost. Counting the
       write port as busy instead starves the control lane.
     - Only the last operation in flight on a CQ writes back. A control operation
       on a CQ with a completion in flight rides on it. Others issue on a free
       read port and wait for a free write port in a one-entry write buffer.
     - ``bank``, ``arm_ring`` (rates measured), cq_pipe unit bench with its
       one-write-per-bank assertion
   * - R2
     - serious
     - CQs 1, 2, 3, 1 in one bank: the second CQ 1 reads its row at the edge at
       which the first writes it and gets the old word.
     - The hazard compare covers every operation up to one cycle after
       write-back; the bank models return the old word at a same-edge read and
       write.
     - ``bank`` (1, 2, 3 and 1, 5, 9 rotations), cq_pipe unit bench, model
       benches in ``tests/models``
   * - R3
     - serious
     - A read and a write of the single-port MSI-X table for every EQE use the
       whole port, so output falls below one EQE per two cycles or interrupts
       starve.
     - Pending, running and mask bits of all 256 vectors are flops and window
       timers are kept in flops; the table is read once per window.
     - ``workload`` (``dma_cycles_per_eqe``), ``msix``
   * - R4
     - serious
     - A one-sided reset of the EQE FIFO replays delivered EQEs or moves a Gray
       pointer by several bits; a toggle handshake replays its last request.
     - Each reset is synchronized into every domain of its crossings and clears
       both ends; the reader stays empty until both sides are out of reset; the
       write pointer is published once per whole EQE.
     - ``reset_core``, ``reset_dma``, ``reset_ring``
   * - R5
     - serious
     - ``cplS_ready`` stays high while the slice's registered reset arrives, and
       an ``eqe_credit`` in the first cycle after reset is lost.
     - Every ready falls at least one edge before the logic behind it enters
       reset (see S5 for how it falls); the first honoured edge of
       ``eqe_credit``, ``msix_ack`` and ``ring_in`` is specified.
     - ``reset_core``, ``reset_dma``, ``reset_ring``
   * - R6
     - serious
     - Every east-west net of the top runs in the middle channel, and 4 um give
       fewer tracks than the nets at the busiest cut.
     - An 8 um channel, one arbiter and one event bus, one arm bus with queues
       at the taps, one narrow management bus, slices' scan ports on their own
       edges.
     - Global route of the top with the channel's overflow read from the
       congestion map: 100,279 tracks of overflow on a placed trial, 7,970
       after the management bus went to 16-bit beats round the slices, the
       ring node's logic into its fence and M4 to M7 to a 10% derating
       (record 014), 19,290 with the clock tree and hold buffers, most of it
       at taps 1 to 3 (record 015), 14,680 after the top's late clock gates
       and leaves moved onto the trunk and the hold buffers fell from 4,008
       to 2,051; the busiest cut still has 583 nets against about 420 tracks,
       and detailed routing left 35,590 violations after two iterations
       (record 016); 1,783 after the slices' event pins were spread and the
       south slices' words put on the bus in reverse bit order, so that the
       bits that a bus lane ORs face each other (busiest cut 417 nets on the
       placed top, record 017); the top routes with no global-route overflow
       and no router violation since record 022, again on records 028 and 029
   * - R7
     - serious
     - The top's macro column, channel and strips take more area than 56%
       utilization allows.
     - Utilization at the top is the die's figure over both levels; the floorplan
       keeps each overhead to its content and records the figure.
     - ``scripts/utilization`` at every placement run
   * - R8
     - serious
     - The kit's ``fakeram_256x64`` model ORs each write into the old word, so a
       cleared timer slot or MSI-X bit never clears.
     - The project's own models of all four macro types.
     - ``tests/models`` (zeros over ones; the kit's model is seen to fail),
       ``timer``, ``msix``
   * - R9
     - serious
     - The top's ``clk_ring`` domain is far smaller than its ``clk_core`` domain,
       so chains held to one domain cannot all be within 10%.
     - Chains of one domain at one level are balanced within 10%: two
       ``clk_core`` chains, one ``clk_dma``, one ``clk_ring`` at the top.
     - ``scripts/check_floorplan`` in CI
   * - R10
     - minor
     - A set for slot k+1 queued in the cycle before the tick is written after
       the scan of that slot, so the CQ fires 64 us late.
     - The scan takes queued sets for its own slot; a set for a slot already
       scanned fires at once.
     - ``timer``, timer wheel unit bench
   * - R11
     - minor
     - An arm reaches an idle slice whose ``arm_ready`` was left high and is taken
       by a stopped register.
     - Every slice ready but ``cpl_ready`` is low while the gate is closed, except
       that the ring input register sits ahead of the gate (F1).
     - ``arm_ring`` (arms and a frame to slices idle for 600 cycles)
   * - R12
     - minor
     - ``rst_n`` registered behind the closed gate never reaches an idle slice,
       and the gate's enable is unknown at power-up.
     - ``rst_n`` is registered on the ungated branch and forces the enable.
     - ``reset_core`` (slices 6 and 7 idle), ``idle``, the four-state reset
       simulation (``scripts/reset_sim.sh``, :doc:`reset_simulation`)
   * - R13
     - minor
     - Credits run out after beat 0 of an EQE, and an interrupt taken at beat 0
       precedes beat 1 by many cycles.
     - A vector becomes pending when the last beat of its EQE has been sent.
     - ``eq_credit`` (credits one at a time, then none), port rule checked in
       every run
   * - R14
     - minor
     - Gate-level simulation starts SRAMs at random values, so the first tick
       fires random CQs.
     - Every SRAM whose contents drive control is swept to zero after reset
       before its ports become ready.
     - signoff's gatesim from random starts and all ones: slice, 20 of 20 runs
       pass (record 012); top, 20 of 20 runs pass in sign-off's gatesim on
       records 028 and 029
   * - R15
     - minor
     - ``arm_ready`` cannot depend on the target slice within its 550 ps budgets.
     - A full arm queue stalls the arm port for every slice, as specified.
     - ``arm_ring`` (slice 3's queue filled, an arm for slice 5 waits)
   * - R16
     - minor
     - 20 ps of tap spread and 80 ps inside a slice leave no margin in the 100 ps
       block skew.
     - Budgets of 60 ps within a slice and 15 ps across the taps.
     - ``scripts/flat_timing.sh`` with ``scripts/clock_figures.tcl``: taps
       within 1.0 ps, but 80.4 ps in a slice with its SRAM clocks and 106.8 ps
       across the block, estimated before the top's routing (record 013); on
       record 029's routed top, on sign-off's extraction at SS: gates within
       6.5 ps, 28.0 ps in each slice with its SRAM clocks, 50.9 ps across the
       block
   * - R17
     - minor
     - Every ``fakeregfile`` has separate read and write clock pins and was
       counted as a single-port macro.
     - Context banks and FIFO macros count at 2 mW, SRAMs at 3 mW.
     - The locked limits and signoff's IR-drop check: slice 0.158% against
       2.0% (record 012); top 0.90% on VDD and 0.88% on VSS against 1.0%
       (records 028 and 029)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - ``rst_dma_n`` alone empties the EQE FIFO, but the EQ context keeps the
       producer index that counted the lost EQEs, so the host waits for ever at
       the first lost entry.
     - A ``clk_dma`` reset also sweeps the EQ contexts, disabling every EQ until
       software sets it up again.
     - ``reset_dma`` (EQ control words read zero)
   * - S2
     - serious
     - Completions alternate between CQs 0 and 4 of bank 0 while an arm for CQ 8
       waits. Whether the completion lane writes bank 0 three cycles later
       depends on completions not yet arrived, so the issue rule either loses a
       write or stalls the stream.
     - The control write waits in a one-entry write buffer that is part of the
       hazard compare; the 16-cycle rule bounds the wait.
     - cq_pipe unit bench (alternating case, 160 in 160 cycles), ``bank``
   * - S3
     - serious
     - One slot's fires take several microseconds to hand out, and ticks that
       arrive meanwhile are lost, so later slots fire a turn late.
     - A scan pointer separate from the time pointer scans every owed slot in
       order; late deadlines are clamped to the last slot before the scan wraps.
     - Timer wheel unit bench (40 ticks with fires held back), ``timer`` (a scan
       that lags by over a turn while credits are held)
   * - S4
     - serious
     - Measured from the clock pin, ``cplS_ready`` has no time left after 570 ps
       of insertion, and ``arm_ready`` less.
     - Port delays count from the mean clock arrival at the port registers; the
       neighbours' clock arrival range is recorded for integration.
     - signoff's timing and clocks checks after the tree (not run yet);
       :doc:`integration`
   * - S5
     - serious
     - A ready cleared asynchronously from the reset pin falls inside a
       neighbour's setup window, so its registers disagree on whether a transfer
       happened.
     - Readies are cleared from the reset synchronized to their own clock, one
       edge ahead of the logic behind them.
     - ``reset_core``, ``reset_dma`` (edge numbers at the ports)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - With the registered-ready rule on the slice's ring input, a closed gate
       that holds ``ring_in_ready`` low leaves an idle slice unreachable: no
       word can come to open the gate.
     - The ring input register sits ahead of the gate; ``ring_in_ready`` stays
       high while the slice holds no frame.
     - ``arm_ring`` (frame to an idle slice)
   * - F2
     - minor
     - Finding expired MSI-X windows from deadlines stored in the table needs a
       table read per running window per check, far more than four accesses per
       window.
     - Up to 16 window timers in flops; the table is read once per window.
     - ``msix``
   * - F3
     - minor
     - The EQE carries the 128-bit completion record, so the event bus is 166
       bits wide, not the plan's estimate.
     - Superseded by finding A below: the EQE no longer carries the record, and
       the event bus is 38 bits wide.
     - Global route of the top (records 013 to 017 with the record; record 018
       without it)

Findings from the first routed top
----------------------------------

The top reached GDS once (record 016) and its sign-off run failed on routing,
DRC, LVS, slack, clocks, electrical checks, IR drop and mutants. Reading those
reports against the plan gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A
     - serious
     - The event carries the whole 128-bit record into the EQE, so the record
       is 128 of the event bus's 166 lanes at every cut of the middle channel,
       2,048 of the 2,608 entry flops at the taps and 1,280 flops of each
       slice's event queue. Three channel fixes (records 013, 014 and 017) left
       1,783 tracks of global-route overflow, and the slice could not come near
       its 20,000-cell estimate.
     - The EQE names the global CQ, the event type, the EQ and the CQ producer
       index, and the host reads the completion from its CQ. The slice takes
       the record's bits 13:0, its event port is 35 bits and the bus 38.
       ``EVQ_DEPTH`` is 32, nearest the estimate. The change had a review of
       its own (N1 to N7).
     - Every bench run (EQE fields); first synthesis, the slice's new outline
       and its sign-off, and the top's global route, 112 tracks of overflow
       against 1,783 (record 018)
   * - B
     - serious
     - After the top's tree, 1,153 endpoints failed hold, 800 of them scan
       inputs, and repair placed 1,187 delay cells, because chains stitched by
       location cross clock leaves at every few flops.
     - Each chain is put in order after the tree so that consecutive flops share
       a clock leaf.
     - The tree step of record 017's top: 1,153 hold endpoints and 1,187 delay
       cells before, 520 and 521 after (record 018); record 018's second top,
       routed clean, 287 and 331 (record 019); the third top's tree step, 273
       and 344 (record 019)
   * - C
     - serious
     - The trunk's latency from the root to the taps grew from 254.6 to 270.5 ps
       at placement to 345.6 to 385.0 ps after routing, out of its 220 to 280 ps.
     - The trunk is routed before the signal nets, on the channel's upper
       layers with a double-width, double-spacing rule, and kept.
     - Global route of record 017's tree with the trunk routed first: 247.0 to
       248.8 ps estimated, 222.4 to 224.0 ps extracted (record 018). Record
       018's second top, routed clean: 199.5 to 202.6 ps at the slice pins on
       signoff's extraction, spread 3.1 ps, under the 220 ps floor, so the tree
       step now adds delay at the trunk's root on the trunk's own wire estimate
       (254.7 ps in the third top's tree step, record 019). Record 022's top,
       routed clean: 255.7 to 259.3 ps at the regional gates at SS in flat
       timing on sign-off's extraction, spread 3.5 ps, met; record 024's top:
       257.3 to 266.7 ps at SS (spread 9.3), 196.1 to 204.2 ps at TT and 163.5
       to 171.3 ps at FF; record 025's top, on a rule of the technology's allowed
       width (0.16 um on M6 and M7, where twice the minimum broke the width
       table): 238.6 to 243.0 ps at SS (spread 4.4), 182.0 to 186.2 ps at TT,
       152.5 to 156.5 ps at FF; sign-off's routing check marks 50 places where
       other nets stand at the minimum spacing beside the wide wires. Record
       026's tops, on the minimum width with twice the minimum spacing on M6
       and M7 (a wider wire meets the width and spacing tables): routing check
       and deck clean; the second top (6a56ec9) reads 239.7 to 246.3 ps at SS
       (spread 6.7), 182.7 to 188.4 ps at TT and 152.6 to 158.0 ps at FF (met);
       record 028's top 239.2 to 245.9 ps at SS (spread 6.6, met); record
       029's top 239.9 to 246.4 ps (spread 6.5, met)
   * - D
     - minor
     - Skew within a slice with the SRAM clock pins counted is 80.6 to 81.0 ps,
       against 80 ps and the 60 ps budget of R16.
     - The macros' clock pins are balanced in the slice's tree, counting their
       internal insertion delay.
     - Routed slice on record 017's placement: 95.7 ps before, 23.0 ps after
       (record 018); the slice rebuilt with it, routed: flops and SRAM clock
       pins within 27.9 ps (95.2 ps before), port register skew 9.7 ps, slice
       sign-off passes (record 019)
   * - E
     - serious
     - The top's static drop is 2.10% on VDD and 2.51% on VSS against 1.0%, at
       cells in the 2.16 um gaps between the stacked east-column macros, where
       the straps stop at the macro halos.
     - The rows in those gaps are fed from straps that reach into them.
     - signoff's ir check on record 016's top: gap buffers 14.7 to 0.5 mV, but
       2.09% and 2.04% remain at the FIFO macros' feed (record 018). With dense
       M6 over the east column's macros and the slices' power counted, signoff
       reads 0.78% and 0.70% on record 018's second top's placement (record
       019)
   * - F
     - minor
     - Five mutants survive at the top (25 of 30). Four hold a slice's clock
       gate open and one adds context-bank reads, and no run checks either.
     - The bench checks that every slice's gate closes within the stated number
       of idle cycles, and asserts that no context bank is read without an
       operation that takes the data. The design is unchanged.
     - ``tb/run_watched.sh``, each checker failing on its mutant; signoff's
       count stays 23 of 30, since its bench may not reach inside the design
       (records 018, 022, 023, 024, 028 and 029, ``signoff/pending``)
   * - G
     - minor
     - make decides by file dates, so a new checkout reruns every stage even
       with its build folder brought back.
     - Each stage is keyed on a hash of its inputs' content.
     - A second make on a fresh checkout with the build folder brought back
       runs nothing (flow notes); ``make handoff`` on a fresh checkout with
       the build folder brought back ran no flow stage (record 024)
   * - H
     - minor
     - Run records had grown to 3,000 words, and the layout pictures had no
       legend.
     - Records are cut to cause, fix, report lines and a before-and-after table;
       every picture has a legend of its units.
     - ``runs/``

Review of the narrowed event path
---------------------------------

The change in finding A was reviewed before its RTL was written, by reading the
requirements against the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - serious
     - With fewer flops the load power falls while the top's clock trees in
       idle do not, so the idle-to-load ratio, 12.09% on record 016's top, is
       estimated at about 18% for the narrowed design at depth 32.
     - Measured on the new top at 15.49%, so the MSI-X unit's flag banks and
       the EQE output's row and beat registers got clock gates of their own.
     - ``scripts/idle_power.sh --dev``: 15.49% on 08200c8, 11.98% after clock
       gates on the MSI-X flags and the EQE output (bae0a72, record 018)
   * - N2
     - serious
     - Choosing the depth nearest the 20,000-cell estimate always gives 32,
       which adds entries only to reach a size.
     - None. The requirements give the queue depth as the size knob, with 8 to
       32 accepted. Each entry holds an event while the top pushes back (the
       EQE output takes 0.4 events per ``clk_core`` cycle against up to eight
       slices), so a deeper queue lets a slice accept completions for longer
       before its ready falls.
     - The ``workload`` and ``stalls`` runs (completions per slice-cycle)
   * - N3
     - serious
     - The EQE points at a CQE that the block never sees written. If the
       transport engine's CQE write trails the EQE on its way to host memory,
       the host reads last lap's entry.
     - The interface requires the transport engine to issue the CQE write,
       on the posted-write path that the EQEs take, before it presents the
       completion, so that PCIe's posted-write order keeps the EQE behind it.
     - Outside the block: :doc:`interface` and :doc:`integration` state the
       rule; no test
   * - N4
     - minor
     - ``producer - 1`` finds the CQE only if the CQ's size divides 2^16.
     - CQ sizes are powers of two, at most 65,536 entries.
     - :doc:`interface`; no test (host rule)
   * - N5
     - minor
     - With 35 event pins, bit 17 sits at the centre of the inner edge, where
       the plan put the clock pin.
     - The clock pin sits half a pin pitch east of the centre, between bits 17
       and 18.
     - The slice's pin plan (``flow/scripts/slice_pins.tcl``) and its routed
       sign-off (record 018)
   * - N6
     - minor
     - With a 128-bit slice port, 117 pins of each slice and 936 port buffers
       at the top would serve bits that nothing reads.
     - The slice's completion port carries the record's bits 13:0. The top's
       bits 127:14 stay unread at its ports, listed in its sign-off
       configuration; the slice lists its bits 11:9.
     - signoff's structure check at both levels
   * - N7
     - minor
     - Cell, flop and power figures in the unit pages still describe the
       163-bit events.
     - The figures are taken again from the new synthesis and placement.
     - Record 018

