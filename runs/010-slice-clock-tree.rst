010: slice clock tree and routing
=================================

The slice went from placement through the clock tree, routing, fill and GDS.
The first tree missed the clock budgets by far, and the fix is in
``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``.

The tree builder's defaults took ``BUFx24_ASAP7_75t_R`` for every level and the
platform's clock wire estimate (51 ohm/um). It treated the regional gate as a
sink of ``clk_core`` behind two buffers, and balanced the 27 registers of the
ungated branch against the gated flops with 12 delay buffers. The slice alone
used 557 ps of the 595 ps that the block allows from the root, which left the
trunk 38 ps for its 250. Hold repair also started from 5,156 failing endpoints
at -499 ps, every ``SE`` pin, because ``scan_en`` was timed against an input
delay of 0 with a propagated clock. Both modes hold it constant, so the flow
leaves it out of hold repair once the tree is built. Slow corner, placement
parasitics::

    gate CLK arrival 97.2
    flop     n= 4224 min 541.3 max 556.8 mean 549.1
    macro    n=    6 min 487.4 max 538.7 mean 514.0

The gate is now placed on the first row under the clock pin and made an
``ICGx5_ASAP7_75t_SL`` (synthesis gives ``ICGx1``, which then drives the whole
gated tree). The ungated registers move behind one buffer beside it, and the
tree builder runs only on the gated and ungated nets (``-clk_nets``) with SLVT
buffers and the M5 estimate. The second attempt stopped with ``ODB-0370`` (a
``dont_touch`` buffer could not be reconnected) and had found only 11 of the
27 ungated registers, because odb escapes the brackets in instance names.
With both fixed, the delay chain took the ungated branch from 172.6 ps to
273.1 ps in five stages, against a gated mean of 273.6 ps, and repair ended
at +1.8 ps setup and +15.0 ps hold with 547 hold buffers. That run was stopped
in routing, because the new clock buffers were ``dont_touch`` and the final
``global_connect`` would have skipped their supply pins. The buffers are now
connected to ``VDD`` and ``VSS`` when they are made, and none is
``dont_touch``. The rerun reached GDS in 36 minutes on eight threads.

Global routing left no overflow (M2 39%, M3 46%, M4 26%, M5 17%, M6 5% of
resources used), and detailed routing ended with 0 violations after its
optimization passes, from 9,903 after the first. The routed database at the
slow corner, with the flow's SPEF and the SDC without driving cells::

    worst slack max -9.50
    worst slack min 19.57
    gate CLK 0.19
    flop     n= 4224 min 195.5 max 246.5 mean 203.8

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Attempt 1 (CTS)
     - Routed run
   * - Pin to regional gate
     - 97.2 ps
     - 0.2 ps
   * - Pin to gated flops
     - 541 to 557 ps
     - 196 to 247 ps
   * - Skew over the slice's flops
     - 15 ps
     - 51 ps
   * - Setup WNS
     - -40.8 ps after repair
     - -9.5 ps
   * - Hold WNS (margin 15 ps)
     - -40.8 ps (``SI`` pins)
     - +19.6 ps

The three failing setup endpoints are write data pins of timer bank 0, whose
clock arrives about 20 ps before the flops' mean. They were left to the ECO
stage and to sign-off's own extraction (record 012). Not run here: sign-off,
the fast corner on routed parasitics and IR drop.
