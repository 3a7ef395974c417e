Integration
===========

Clock arrival at the boundaries
-------------------------------

Every port budget of Pollino-EQM counts from the mean clock arrival at the
registers of its own level (see :doc:`constraints`). The budgets therefore hold
only while the registers on the other side of each port see the clock at about
the same time. The ranges below are what the budgets leave. An offset outside
them does not have to fail, but it is then no longer covered by the budgets and
has to be shown by flat timing.

Chip neighbours of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transport engines, the doorbell source, the PCIe controller and the
management complex must clock their port registers at the mean arrival of the
same clock at our registers. That arrival is the clock pin's arrival plus the
``clock_latency_ns`` figure of the top's signoff run (for ``clk_core`` about
550 ps, since the top's registers are delayed to match the slices, and at most
595 ps). The specification's budgets allow no offset of their own, so any
difference between the two arrivals comes out of the setup uncertainty (30,
35 and 300 ps on ``clk_core``, ``clk_dma`` and ``clk_ring``) and the 10 ps of
hold uncertainty, which also hold the jitter.

Slices and the top
~~~~~~~~~~~~~~~~~~

Let a slice's mean arrival be the arrival at its clock pin (the tap, 220 to
280 ps after the ``clk_core`` root) plus the ``clock_latency_ns`` figure of the
slice's own signoff run. Then the slice's budgets hold when:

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

For example, with the taps at 250 ps and a slice mean of 290 ps from its pin,
the slices' registers see the clock at 540 ps. The top's registers at the taps
must then lie between 485 and 565 ps, and the mean of all the top's
``clk_core`` registers between 500 and 580 ps. The taps' planned spread of at
most 20 ps keeps neighbouring slices well inside their range.

Hold outside these ranges is visible to the top's own timing, which reads the
slices' views, so the top's hold repair can still close it there, at the cost
of buffers in the middle channel.
