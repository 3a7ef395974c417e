014: the top's middle channel
=============================

Record 013 left the top's global route with overflow in the middle channel
and, because the channel was full, on the slices' edges. These runs counted
what crosses the channel and took the overflow down in four steps, each judged
at global routing of the placed top.

The trial tops were synthesized and placed against views of the placed slice,
as CI does (``make ci-top-synth``). The slice's pins and outline match its
routed views, so the routing demand is comparable but the timing is not.
Global routing ran in a session
of its own on ``3_place.odb`` with five rip-up rounds, clock nets on M5 to M7
and ``-allow_congestion``.

A net counts at a cut when its pins lie on both sides of it. On the first
trial the busiest cut, at tap 3, had 558 nets against about 420 horizontal
tracks in the 9.99 um channel (14.8 on M2, 11.9 on M4 and 8.9 on M6 per 0.57
um global-routing cell, less the 25% derating and the supply straps). At the
middle of the channel the 409 nets were the event bus (165), the management
bus (about 150 with its read data), the arm bus (about 35) and local logic.
The management bus was 64 bits wide in each direction, although the plan
calls it narrow.

The changes, in the order of the table:

* The management bus carries its write and read data as four 16-bit beats
  (Top crossing and output units, Ring node), which takes 91 nets off every
  cut. A request reaches the east owners three edges later and an answer four
  edges later, which management accesses can spare.
* The platform derates every layer by 25% for global routing. M4 and above
  carry no cell pins, so at the top they are derated by 10%.
* The ring node's fence held only the registers named ``u_ring_node.*``. Its
  1,537 gates carry no unit name after flat synthesis and had to sit outside
  the fence, and 878 nets crossed the channel's west mouth at x = 12 um (208
  afterwards). The floorplan now adds to the fence every gate in front of a
  ring node register, back to the nearest register, 1,835 cells in all, and
  the fence is 80 um tall rather than 50.
* The management bus has no load between the west end and the east column,
  so its stages go round the slices, requests along the north port strip and
  answers along the south one (``flow/scripts/top_bus_strips.tcl``). With the
  bus out of the channel the cut count covers strip nets too, so it is not
  comparable with the rows above.

.. list-table::
   :header-rows: 1

   * - Step
     - Busiest cut (nets)
     - Overflow (tracks)
     - Of it on M2
   * - Start (design at commit 395aa91)
     - 558
     - 100,279
     - 62,594
   * - Management bus in 16-bit beats (RTL)
     - 451
     - 49,610
     - 29,632
   * - M4 to M7 derated by 10%, M2 and M3 by 25%
     - 451
     - 28,761
     - 15,603
   * - Ring node's logic inside its fence
     - 451
     - 12,024
     - 7,469
   * - Management bus stages in the port strips
     - see above
     - 7,970
     - 4,284

After the last step the overflow sits at taps 1 to 3 and on the slice edges
beside them, where the event and arm pins of two slices meet the collect
buffers and arm queues::

    channel, horizontal            2,834 tracks in 1,333 cells
    over the slice edges           3,813 horizontal, 1,239 vertical
    x = 240 to 280 um (tap 2)      1,017
    x = 340 to 380 um (tap 3)      1,259

Each tap holds about 1,000 registers (two slices' two-entry event buffers and
four-entry arm queues) in a 10 um channel, and the slice's inner pins span 29
um, so their nets fan out along the channel. What is left to change is the
slices' inner pin rows or the number of registers at the taps. Both change
the slice or the architecture and were not tried in this pass.

One more fault turned up on the way. Written as one indexed part-select
(``mgmt_east_wdata[16 * beat +: 16] <=``), the east column's write data passed
the Verilator bench but, as Yosys reads the RTL, lost the EQ context writes,
so sign-off's mutant baseline failed with no EQE at all. The assignment is now
a loop over the four beats, and the baseline passes.

Not run on these trials: any stage past the clock tree, and their timing.
