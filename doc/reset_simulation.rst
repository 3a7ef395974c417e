Reset simulation
================

We run the RTL of ``eqm_top`` once in Icarus Verilog, in four states, from
power-up through the three resets and a little traffic. Icarus starts every
register, latch and memory word at X, as silicon starts at an unknown value, so
the run shows whether the resets bring every control signal to 0 or 1 and keep
it there. The case that matters most is an idle slice (design review R12). Its
``rst_n`` is registered on the ungated branch and must open a regional clock
gate whose enable is unknown at power-up, reset the slice, and then let the gate
close again.

The bench is ``tests/reset/reset4_tb.sv`` and the script is
``scripts/reset_sim.sh``. The files come from the ``files`` list of
``designs/eqm_top.json``, so the run sees exactly the RTL that sign-off sees,
with the project's own macro models. The bench reads signals inside the design
by hierarchical name. It is not one of sign-off's benches, which may only use
the ports.

Running it
----------

::

   scripts/reset_sim.sh

The script compiles with ``iverilog -g2012 -gsupported-assertions``, runs
``vvp`` under a 300 s time limit (``RESET4_TIMEOUT`` changes it) and prints the
bench's ``RESET4`` lines. On success the last line is::

   reset_sim: PASS, no X or Z on any checked control signal (rtl, Icarus Verilog version 13.0 (stable) (v13_0), 4 s)

It exits with 1 on any X or Z, on a failed traffic check, on a compile error,
on a missing tool or file, on a time-out and when the bench prints no verdict.
Outputs are in ``build/reset4/sim/rtl/`` (``compile.log``, ``run.log``). An
optional argument names another source tree with the same layout (``rtl/``,
``macros/models/``, ``designs/eqm_top.json``), which is how the failure case
below was run. The run takes about 4 s on one thread.

Stimulus
--------

The clocks run at their real periods, with first edges chosen so that no two
domains share an edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``clk_core``
     - 1000 ps
     - 500 ps
   * - ``clk_dma``
     - 1250 ps
     - 300 ps
   * - ``clk_ring``
     - 10000 ps
     - 2200 ps

All three reset pins are low from time 0 and each is held for the minimum
that the specification gives (Interface, Resets). ``rst_dma_n`` rises at
5 ns, and ``rst_core_n`` and ``rst_ring_n`` rise at 40 ns. Every other input is 0, so
``scan_en`` is low and every ``cplS_wake`` is low and the slices stay idle.
After the release the bench goes through these phases:

#. Idle for 1,500 ``clk_core`` cycles. This covers the sweeps and the first
   tick.
#. One ring frame, a write of CQ 0 in slice 0 with ``enable`` set, ``arm`` at
   1 and ``threshold`` at 1 (header ``0x025a``, data ``0x0000000000010003``).
#. One completion on local CQ 0 of every slice, with ``cplS_wake`` raised one
   cycle before ``cplS_valid`` and both dropped after the transfer.
#. Idle for another 1,500 ``clk_core`` cycles.

Besides the X checks, the run fails unless every slice's gate has been seen
closed (``enable`` at 0, out of reset) during the first idle phase, the ring
frame comes back with its done bit set, all eight completions are taken and
slice 0 offers exactly one event. The last three show that the traffic phase
really ran through the slices.

When checking starts
--------------------

Every checked signal is sampled a quarter period after each rising edge of its
own clock, from the first rising edge after its domain's pin is released until
the end of the run. The high phase is used so that a gated clock whose latched
enable is X shows up as X.

Edge 1 is early enough because the minimum hold already lets every register
with a reset take its value before the pin rises. The table counts the edges of
each reset chain from the first edge that samples the pin low, following
Interface, Resets and the ``eqm_reset`` and ``eqm_slice_clock`` stages.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chain
     - Edge at which the registers reset
     - Edges within the minimum hold
   * - ``clk_core``
     - synchronizer (edges 1 and 2), ``core_rst`` and the slice stage
       ``slice_rst_n`` (3), ``rst_q1`` in the slice (4, opens the gate),
       ``rst`` (5)
     - 6, on the first gated edge
     - 40
   * - ``clk_dma``
     - synchronizer (1 and 2), ``dma_rst`` (3, ``eqe_valid`` and ``msix_valid``
       already cleared by ``dma_port_rst``)
     - 4
     - 4
   * - ``clk_ring``
     - synchronizer (1 and 2), ``ring_rst`` (3)
     - 4
     - 4

The memories are still X at edge 1. The CQ context and timer banks are cleared
by the slice sweeps (about 260 ``clk_core`` cycles), the EQ context by the EQ
producer's sweep (about 130 cycles) and the MSI-X table by its own sweep
(256 ``clk_dma`` cycles). Starting at edge 1 therefore also shows that no X
word in a memory reaches a control signal while the sweeps run.

We confirmed the derivation by compiling the bench with checking from power-up
(``-P reset4_tb.CHECK_FROM_EDGE=0``). Then 287 of the 305 checked signals are X
at first, and the last X is seen at 24.7 ns, a quarter period after the third
``clk_ring`` edge. From the fourth ``clk_ring`` edge on, every signal is known,
which is the last edge inside the 40 ns hold.

Checked signals
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Group
     - Signals
     - Clock
   * - Top outputs
     - ``cplS_ready`` (all eight), ``arm_ready``
     - ``clk_core``
   * -
     - ``eqe_valid``, ``msix_valid``
     - ``clk_dma``
   * -
     - ``ring_out_frame``
     - ``clk_ring``
   * - Reset registers
     - ``core_port_rst``, ``core_rst``, ``dma_rst_in_core``,
       ``ring_rst_in_core``, ``slice_rst_n`` and the first stages of
       ``u_core_sync``, ``u_dma_in_core_sync`` and ``u_ring_in_core_sync``
     - ``clk_core``
   * -
     - ``dma_port_rst``, ``dma_rst``, ``core_rst_in_dma`` and the first
       stages of ``u_dma_sync`` and ``u_core_in_dma_sync``
     - ``clk_dma``
   * -
     - ``ring_port_rst``, ``ring_rst``, ``core_rst_in_ring`` and the first
       stages of ``u_ring_sync`` and ``u_core_in_ring_sync``
     - ``clk_ring``
   * - Top units to slices
     - ``tick``, ``evq_valid``, ``evq_ready``, ``slice_arm_valid``,
       ``slice_arm_ready``, ``ring_valid``, ``ring_frame``, ``ring_ready``
       (every bit)
     - ``clk_core``
   * - Between top units
     - ``arrived``, ``grant``, ``event_valid``, ``event_taken``, ``swept``,
       ``fifo_space``, ``fifo_write``, ``mgmt_valid``, ``mgmt_done_eq``,
       ``mgmt_done_tick``, ``mgmt_done_msix``, ``mgmt_fail_msix``
     - ``clk_core``
   * -
     - ``rd_available``, ``rd_request``, ``rd_flush``, ``eqe_sent``,
       ``credit_count``, ``msix_swept``
     - ``clk_dma``
   * - Each slice, clock and reset
     - ``u_clock.rst_q1``, ``u_clock.rst``, ``u_clock.wake_q``,
       ``u_clock.arm_q``, ``u_clock.tick_q``, ``u_clock.busy_q``,
       ``u_clock.enable``, ``u_clock.u_gate.enable_latched``, the gated
       clock ``clk``
     - ``clk_core``
   * - Each slice, units
     - ``ports_enable``, ``ports_open``, ``pipe_swept``, ``wheel_swept``,
       ``busy``, ``ring_wake``, ``head_valid``, ``head_take``,
       ``arm_buffer_valid``, ``arm_take``, ``fire_valid``, ``fire_ready``,
       ``cq_valid``, ``cq_ready``, ``cq_done``, ``timer_valid``,
       ``timer_ready``, ``timer_done``, ``tset_valid``, ``tset_room``,
       ``event0_valid``, ``event1_valid``, ``evq_free``
     - ``clk_core``

The slices' ``cpl_ready``, ``arm_ready``, ``evq_valid`` and ring handshakes are
the same nets as the top's vectors in the table, so they are checked there.

Not checked
-----------

* Data outputs and buses (``eqe_data``, ``eqe_addr``, ``msix_vector``,
  ``ring_out_data``, ``evq_data`` and the like). They are read only while their
  valid is high.
* ``scan_out``. It is not a control output. It belongs to the scan path, and
  the RTL ties it low until the chains are stitched.
* The RTL's concurrent assertions. Icarus does not support them and
  ``-gsupported-assertions`` drops them. The Verilator benches run them.
* Registers whose X is hidden by X-optimism. Icarus takes the ``else`` branch
  of an ``if`` whose condition is X, so a register without a reset that loads a
  constant in that branch becomes known anyway. For example, removing the reset
  of ``from_slice_ready`` in ``eqm_ring_node`` is not seen by this run, because
  the register loads 1 at its first edge. The gate-level runs of sign-off from
  random starts and from all ones cover this class.
* Other release orders, other clock phases and netlists. Only the order and
  phases above are run, on RTL.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - Result
     - Time
   * - ``scripts/reset_sim.sh``
     - Pass. 6,230 checked edges, up to ``clk_core`` edge 3265,
       ``clk_dma`` edge 2640 and ``clk_ring`` edge 327. Every gate seen
       closed while idle, ring frame back with done set (``035a``), 8 of 8
       completions taken, one event from slice 0.
     - 2 to 4 s
   * - Bad input, ``evq_ready`` of ``eqm_collect`` without its reset
     - Fail, exit 1. 22,497 unknown values on 15 signals and no event from
       slice 0.
     - 5 s
   * - Checking from power-up (``CHECK_FROM_EDGE=0``)
     - Fail, as expected. 287 signals X, the last at 24.7 ns.
     - 4 s

The bad input was made and run as follows::

   mkdir -p build/reset4/evq_ready_no_reset
   cp -r rtl macros designs build/reset4/evq_ready_no_reset/
   sed -i '/evq_ready\[slice\] <= 1.b0;/d' build/reset4/evq_ready_no_reset/rtl/eqm_collect.sv
   scripts/reset_sim.sh build/reset4/evq_ready_no_reset

It failed with these lines, among others::

   RESET4 X dut.evq_ready from clk_core edge 1 after release (40750 ps)
   RESET4 X dut.u_slice0.u_clock.enable from clk_core edge 1773 after release (1812750 ps)
   RESET4 X dut.u_slice0.clk from clk_core edge 1774 after release (1813750 ps)
   RESET4 FAIL slice 0 did not offer exactly one event for its armed CQ
   RESET4 FAIL 22497 unknown values on 15 signals (last at 3303750 ps), 1 other failures
   RESET4 FAIL see build/reset4/sim/evq_ready_no_reset/run.log

The ready's own value feeds its next value, so it stays X after the reset.
Once slice 0 has an event, the X reaches its ``busy`` and then its gate enable,
which stops the slice clock. This is exactly the hazard that the run is for.

Icarus compatibility
--------------------

The RTL of ``eqm_top`` elaborates on Icarus Verilog 13.0 with ``-g2012
-gsupported-assertions``, and the run also passes on Icarus 12.0. Icarus
accepts only input arguments on a function, so ``eqm_cq_step`` returns its
fire flag together with the context word. The ``cq_pipe`` and ``slice`` unit
benches print the same figures before and after that change. Icarus still
prints three kinds of notices, none of which changes the simulation: it ignores
``unique`` on case statements, it makes an ``always_comb`` that reads part of a
packed struct sensitive to the whole struct, and it warns about ``$error`` in
``always_ff``.
