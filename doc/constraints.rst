Timing constraints
==================

Pollino-EQM is timed in two modes at each of its two levels, so there are four
SDC files, all in ps and fF:

.. list-table::
   :header-rows: 1

   * - File
     - Level and mode
     - Clocks
   * - ``constraints/eqm_slice.func.sdc``
     - slice, functional
     - ``clk_core``
   * - ``constraints/eqm_slice.shift.sdc``
     - slice, scan shift
     - ``scan_clk`` on ``clk_core``
   * - ``constraints/eqm_top.func.sdc``
     - top, functional
     - ``clk_core``, ``clk_dma``, ``clk_ring``
   * - ``constraints/eqm_top.shift.sdc``
     - top, scan shift
     - ``scan_clk`` on all three clock pins

Each file is arranged the same way: clocks, case analysis, drivers and loads,
derates, port budgets by interface, and at the top the resets and crossings.
The flow reads the functional SDC before the clock tree and again after it (with
``::clock_tree_built`` set), and signoff reads both modes on the routed layout.
The files work in both places because every port delay is written through
``at_mean_arrival``, which gives ``-clock`` before the tree and adds a reference
register after it.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``clk_core``
     - 1000 ps
     - 30 ps
     - 10 ps
     - func
   * - ``clk_dma``
     - 1250 ps
     - 35 ps
     - 10 ps
     - func
   * - ``clk_ring``
     - 10000 ps
     - 300 ps
     - 10 ps
     - func
   * - ``scan_clk``
     - 10000 ps
     - 300 ps
     - 10 ps
     - shift

The uncertainties are the specification's and hold the clocks' jitter and the
skew to the neighbours' registers. On-chip variation is taken as a 5% derate,
early and late, on every cell and net. The kit gives the fakeram and
fakeregfile macros a typical view only, so their instances get 10% instead.
The slice's own timing views have slow, typical and fast corners, so the
slices take the common 5% at the top.

``scan_en`` is held at 0 by case analysis in functional mode and at 1 in shift
mode. In functional mode that keeps every scan flop on its D input and every
clock gate under its own enable. In shift mode every gate is held open through
its test-enable pin. The resets are not held in either mode.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF, clocks included, at both levels. The one exception is the slice's
``clk_core`` when the slice's timing views are written. A driving cell on the
clock pin is counted into every arc of a view, about 25 ps, and the top would
then see the slice's outputs late and its hold requirements early. The flow
therefore writes the views with ``EQM_TIMING_VIEW`` set in the environment,
which drops that one driver.

Reference point of the port budgets
-----------------------------------

Every port delay counts from the mean clock arrival at the registers of its own
level, not from the clock pin. At the slice that is the mean over the slice's
registers, gated and ungated branch together. At the top it is the mean over
the top's own registers, since signoff times the slices through their views and
leaves their registers out of the mean.

This settles the case of ``cplS_ready``. Measured from the clock pin, the
ready would have to leave the top by 1000 - 400 - 30 = 570 ps, while its flop
may see the clock only at 570 ps of insertion. Measured from the mean
arrival, the flop is late only by its offset from the mean, which signoff's
clock check holds to 5% of the period (or 30 ps) for every register on a port
path. With the slice's mean at
540 ps (a tap at 250 ps and 290 ps inside the slice) and the ready flop 20 ps
later, the ready leaves its flop 63 ps after the edge, reaches the slice pin
about 30 ps later and the top port after a 56 ps port buffer, so it is out
about 170 ps after the mean. The budget asks for 570 ps. The same holds for
``arm_ready``, which must be out by 1000 - 550 - 30 = 420 ps: it leaves a top
register on the branch that is delayed to match the slices, so its own
insertion counts only as its offset from the top's mean.

What this assumes is that the registers on the other side of each port see the
clock at about the same time as ours. :doc:`integration` gives the ranges.

Top port budgets
----------------

These are the specification's figures, referred to the mean arrival of the
port's clock at the top's registers. The minimum external delay of every port
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``cplS_valid``, ``cplS_data``
     - ``clk_core``
     - 400 ps
     -
   * - ``cplS_wake``
     - ``clk_core``
     - 550 ps
     -
   * - ``cplS_ready``
     - ``clk_core``
     -
     - 400 ps
   * - ``arm_valid``, ``arm_data`` / ``arm_ready``
     - ``clk_core``
     - 550 ps
     - 550 ps
   * - ``eqe_valid``, ``eqe_data``, ``eqe_addr``
     - ``clk_dma``
     -
     - 560 ps
   * - ``eqe_credit``
     - ``clk_dma``
     - 500 ps
     -
   * - ``msix_valid``, ``msix_vector`` / ``msix_ack``
     - ``clk_dma``
     - 560 ps
     - 560 ps
   * - ``ring_in_*`` / ``ring_out_*``
     - ``clk_ring``
     - 5000 ps
     - 5000 ps
   * - ``scan_in[33:0]`` / ``scan_out[33:0]``
     - ``clk_core``
     - 450 ps
     - 400 ps
   * - ``scan_in[34]`` / ``scan_out[34]``
     - ``clk_dma``
     - 500 ps
     - 560 ps
   * - ``scan_in[35]`` / ``scan_out[35]``
     - ``clk_ring``
     - 5000 ps
     - 5000 ps
   * - every port in shift mode
     - ``scan_clk``
     - 5000 ps
     - 5000 ps

The specification leaves the scan ports free in functional mode, where they
still reach the scan flops' SI pins. We give them the budgets of the
interfaces beside them. Bits 33 to 0 carry ``clk_core`` chains (four per slice,
then the top's two), bit 34 the top's ``clk_dma`` chain and bit 35 its
``clk_ring`` chain, as the scan plan of the top's flow stitches them.

Slice port budgets
------------------

The slice's budgets are our own. They are derived from the top's budgets and
the floorplan's wire lengths so that a slice that meets them, placed as planned,
meets the top's. Every slice port is registered inside the slice, so each
budget is shared between one register on either side. The delays we use are
from the kit's slow Liberty (RVT) in a one-cell OpenSTA session, and the wire
figures from the platform's M4 estimate of 20 ohm and 0.19 fF per um:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - flop clock to QN
     - 63 ps
     - 29 ps
   * - flop setup
     - 28 ps
     -
   * - ``BUFx2`` into a short net (2 fF)
     - 35 ps
     - 16 ps
   * - ``BUFx2`` into 10 fF
     - 56 ps
     -
   * - a 110 um ring hop with its repeater
     - about 80 ps
     -

.. list-table:: Slice budgets, from the mean ``clk_core`` arrival at the slice's registers
   :header-rows: 1

   * - Ports
     - Edge
     - Other side
     - Input max / min
     - Output max / min
     - Left inside the slice
   * - ``cpl_valid``, ``cpl_data``
     - outer
     - top port buffer, 3 um
     - 475 / -25 ps
     -
     - 495 ps
   * - ``cpl_wake``
     - outer
     - top port buffer
     - 625 / -25 ps
     -
     - 345 ps
   * - ``cpl_ready``
     - outer
     - top port buffer
     -
     - 500 / -25 ps
     - 470 ps
   * - ``evq_ready``, ``arm_valid``, ``arm_data``, ``rst_n``, ``tick``, ``slice_id``
     - inner
     - top register at the tap, under 15 um
     - 500 / -25 ps
     -
     - 470 ps
   * - ``evq_valid``, ``evq_data``, ``arm_ready``
     - inner
     - top register at the tap
     -
     - 500 / -25 ps
     - 470 ps
   * - ``ring_in_*``, ``ring_out_ready``
     - west and east
     - neighbouring slice or the ring node, up to 110 um
     - 600 / -25 ps
     -
     - 370 ps
   * - ``ring_out_*``, ``ring_in_ready``
     - east and west
     - neighbouring slice or the ring node
     -
     - 500 / -25 ps
     - 470 ps
   * - ``scan_in`` / ``scan_out``
     - outer
     - top port buffer
     - 500 / -25 ps
     - 500 / -25 ps
     - 470 ps
   * - every port in shift mode
     -
     -
     - 5100 / -25 ps
     - 5100 / -25 ps
     - 4600 ps

The outer edge follows from the top's budgets. A completion that arrives 400 ps
after the top's mean reaches the slice pin 35 ps later, after the top's port
buffer, so the slice's 475 ps covers the top's mean lying up to 40 ps after the
slice's. ``cpl_wake`` gets the same 75 ps over the top's 550 ps. For
``cpl_ready`` the slice has its output out by 1000 - 30 - 500 = 470 ps, the port
buffer into the 10 fF board load adds 56 ps, and the top's 400 ps budget asks
for 570 ps. That leaves 44 ps for the top's mean lying before the slice's. The
shift budgets take the same 100 ps for port buffers over the top's 5000 ps.

The inner edge and the ring have no budget of the specification behind them.
At the inner edge both registers are within 15 um of the pins, so we split the
period evenly and leave the top the larger share, because ``arm_ready`` passes
through the arm queue's pop logic before it is registered. Between slices the
ring's worst hop is about 110 um, from slice 3 to slice 4 across the middle
channel. An output budget of 500 ps and an input budget of 600 ps leave
1100 - 970 = 130 ps for that hop and for the difference between the two slices'
clocks. The input side takes the extra 100 ps because the slice's ring
registers sit at its centre, about 45 um from the flank pins.

The minimum delays of -25 ps make each slice hold its outputs 25 ps longer and
accept inputs that change 25 ps early. This puts the hold margin for the spread
between the taps and the top's registers inside the slices, where there is
room, and keeps hold buffers out of the middle channel.

The slice's own clock is the regional gate just inside its pin, then the gated
and ungated branches, at most 320 ps in all. None of that enters the budgets,
which only see the mean of those branches. At the top the slice's registers see
the clock at the tap's 220 to 280 ps plus the slice's own mean, at most
595 ps, and :doc:`integration` says where the top's registers must lie against
that figure.

Resets
------

The three reset pins are asynchronous. Each reaches only the two-flop
synchronizers of ``eqm_reset``, in its own domain and in every domain that
shares a crossing with it. The SDC gives each pin a zero input delay against
its own clock, so that it has an arrival, and then bounds it with
``set_max_delay 1000 -ignore_clock_latency`` and drops its hold check. One
``clk_core`` period is enough for ``rst_core_n`` to reach the ``clk_dma``
synchronizer in the east column, and keeps the releases of one reset in the
different domains within a cycle of each other. In shift mode the resets are
plain inputs timed against ``scan_clk``.

Crossings
---------

Every path between two functional clocks is bounded by one ``clk_core``
period with ``set_max_delay -ignore_clock_latency`` and has its hold check
removed. The bound keeps the skew between the bits of a Gray pointer, and
between held data and its toggle, below the period of the faster clock. No
crossing has a setup false path or a clock group.

In shift mode one clock, ``scan_clk``, enters on all three clock pins, so a
crossing is a path inside one clock, and the trees' insertions differ by
hundreds of picoseconds (record 016: ``clk_dma`` 209 ps, ``clk_core`` up to
772 ps at the slow corner). The shift SDC removes the hold check, and only the
hold check, at the ``D`` pins of the crossings' receivers: the first stages
of the synchronizers in the EQE FIFO, the MSI-X unit and the ring node (the
reset synchronizers keep theirs, since the reset pins are plain inputs in this
mode), the ring node's frame registers on both
sides of its crossing (``u_ring_node.mgmt_*``, ``core_word``, ``ring_word``)
and the MSI-X table access registers on both sides of its crossing
(``u_msix.ring_*``, ``mgmt_rdata_msix``), the same registers that the sign-off
configuration's crossings name. The argument that these checks are false:

- The receivers are scan flops. The swap after the floorplan replaces each
  flop with ``SDFHx1`` and ties its ``SE`` to ``scan_en``, and the stitch puts
  every ``SDF*`` instance on a chain (``scripts/check_floorplan.tcl`` counts the
  scan flops on chains against all scan flops). The hold paths into these
  receivers in record 016's sign-off run end on ``SDFHx1`` instances.
- ``SDFHx1`` takes ``SI`` when ``SE`` is 1 (Liberty: ``QN = !(SE ? SI : D)``),
  and ``scan_en`` is 1 by case analysis in shift mode.
- ``scripts/scan_shift.sh`` shifts a pattern through every chain of the final
  netlists with ``scan_en`` at 1 and fails on any mismatch, so every flop on a
  chain took its ``SI`` in each shift cycle.

So no receiver samples its ``D`` pin while ``scan_en`` is 1, and a hold miss
there cannot corrupt the shift. Setup at those pins stays timed at the shift
period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Structure
     - Scheme in the signoff configuration
   * - reset pins
     - pin to every domain
     - two-flop synchronizers in ``u_reset``
     - reset
   * - EQE FIFO pointers
     - ``clk_core`` to ``clk_dma`` and back
     - Gray pointers in whole EQEs, ``u_wr_pointer_sync``, ``u_rd_pointer_sync``
     - synchroniser
   * - crossing clears
     - each side to the other
     - ``*_clear_sync`` in the FIFO, MSI-X unit and ring node
     - reset
   * - MSI-X table access
     - ``clk_core`` to ``clk_dma`` and back
     - request and acknowledge toggles, address and data held
     - synchroniser and qualified
   * - ring frames
     - ``clk_ring`` to ``clk_core`` and back
     - request, acknowledge and drop toggles, frame words held
     - synchroniser and qualified
   * - EQE rows
     - ``clk_core`` to ``clk_dma``
     - inside the four ``fakeregfile_64x64``, read only below the published write pointer
     - not seen by the crossing check, left to the testbench

The crossing check of signoff found 357 crossings on our own synthesis of the
top (with the slices left out) and took each of them under one of these
entries.

Checks
------

The early run of signoff reads each level's SDC in both modes, on every corner,
and checks what it names, the limits, the derates, that every endpoint is
constrained and that every exception has a reason and matches a path. We ran
it on our own quick synthesis of each level (Yosys with ``read_slang``, kit
cells at SS, no scan yet) in ``build/constraints``, and on the slice as the
flow placed it:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - sdc
     - constrained
     - exceptions
   * - ``eqm_slice``
     - 25,615 cells
     - pass, 20 of 20
     - pass, 19 of 19
     - pass, 3 of 3
   * - ``eqm_slice``
     - the flow's placed database (``3_4_place_resized.odb``, scan stitched), 28,943 cells
     - pass, 20 of 20
     - pass, 19 of 19
     - pass, 3 of 3
   * - ``eqm_top``
     - 39,456 cells, slices as black boxes
     - pass, 22 of 22
     - pass, 12 of 12
     - pass, 3 of 3
   * - ``eqm_top``
     - the same, with a view of the synthesized slice
     - see below
     - pass, 19 of 19
     - pass, 3 of 3

The third run reads one slow view of the slice for all three corners, so its
derate item fails as it should for a typical-only view. It was run to have the
paths through the slices judged. With slices as black boxes their paths are not
judged, and the scan ports that only drive slices are not judged until the
chains are stitched.

To see the early run fail, we renamed ``cpl_wake`` in a copy of the slice's
functional SDC. The run failed in two places::

    FAIL  constrained  18 of 19 items passed
            fail input_delay/func: 1 inputs have no set_input_delay: cpl_wake
    FAIL  sdc          19 of 20 items passed
            fail read/func: bad_slice.func.sdc:42, bad_slice.func.sdc:43: port 'cpl_wakeup' not found

Not run yet: the early run on a placed top, and the whole timing check with
extracted parasitics at either level. Slack, clock latencies, the reference pins and
the port budgets counted from them are judged only there.

Open items
----------

- In shift mode the crossing receivers' hold checks are removed with the
  argument under Crossings. Hold inside each domain, on ``SI`` pins and on the
  ``D`` pins of registers that take no crossing, is still checked in shift
  mode and repaired by the flow.
- The ``[[crossing]]`` names follow our own synthesis, in which Yosys merged
  the clear registers of the MSI-X unit into those of the FIFO. The entries use
  patterns where a name depends on such merging. They must be checked again on
  the flow's netlist.
