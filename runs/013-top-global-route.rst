013: top global route
=====================

The top was rebuilt from synthesis on the views of the signed-off slice
(record 012), with the slice's ring pins on M6. Pin access passed, and global
routing showed what design review R6 feared: the top has far more horizontal
wiring than its channels hold.

The tree and trunk behaved as in record 011 (mean arrival at the slice pins
247.9 ps, branch 460.8 ps against 451.9 ps). Repair after the tree found
1,676 hold endpoints (worst -61.8 ps) and inserted 3,527 hold buffers, and
detailed placement passed. Global routing, with ``-allow_congestion`` and ten
rip-up rounds, ran its ten rounds four times, taking the non-default rule off
25 clock nets between them, and was stopped after 21 minutes. Over a slice
the top has only M7, which runs vertically, because the slice's abstract
blocks M1 to M6, so every horizontal segment there is overflow. The router put
them there because the middle channel, the only horizontal path between the
slice rows, was full::

    violation type: Horizontal congestion
        srcs: net:mgmt_wdata\[52\] net:net3130
        comment: capacity:0 usage:2 overflow:2
        bbox = (15.3900, 152.7600) - (15.9600, 153.3300) on Layer -

The 9.99 um channel carries the event buses of eight slices to the east column,
the arm bus and the management bus with their pipeline registers, and the top's
cells in it take much of M2. The specification's limit on the channel is 10 um,
so the room has to come from elsewhere. The slice uses M6 only for its supply
straps (0.672 um of every 4.32 um), and its signals fit on M2 to M5 (5,869 um
of its 181,202 um of wire is on M6, record 012). Routing the slice on M1 to M5
would free about 84% of M6 over every slice. A trial on the same database, with
the slice's M6 obstruction cut down in the session to its strap pairs, still
had overflow after ten more cycles of ten rounds and was stopped after 40
minutes without a final report. Freeing M6 is therefore not known to be enough,
and the next step counts the nets that must cross the channel against its
tracks (record 014).

.. list-table::
   :header-rows: 1

   * - Region, from ``congestion-5.rpt`` (first 20,000 entries)
     - Direction
     - Congested gcells
     - Overflow (tracks)
   * - Middle channel
     - horizontal
     - 844
     - 2,038
   * - Over the slices
     - horizontal
     - 9,148
     - 15,650
   * - Over the slices
     - vertical
     - 9,908
     - 12,714
   * - West end
     - horizontal and vertical
     - 100
     - 390

The top has no detailed route, GDS or sign-off run from this pass. Its clock
figures come from ``scripts/flat_timing.sh clocks`` on the routed slice's
sign-off netlist and SPEF (eight times) and the top's netlist from
``4_cts.odb`` with placement parasitics, slow corner, and are estimates::

    gate spread                     1.0  at most 20   met
    clk_core insertion            515.1  at most 595  met     answer_rdata[181]$_DFF_P_/CLK, 40413 sinks
    clk_core skew, block          106.8  at most 100  missed  u_collect.write_index[3]$_SDFF_PP0_/CLK to answer_rdata[181]$_DFF_P_/CLK
    clk_core skew, u_slice0        80.4  at most 80   missed  u_slice0/u_pipe.u_bank0.u_macro/rclk to u_slice0/u_ring.in_data[12]$_DFF_P_/CLK
    clk_dma skew                   33.1  at most 80   met

The eight taps land within 1.0 ps of each other at 248 ps. Inside each slice the
context banks' read clocks arrive about 30 ps before the earliest flop (the
slice's sign-off reads 53.7 ps over its registers alone), so that branch needs
a delay. The top's own registers spread over 106.8 ps, from the collect logic
in the channel to the answer registers in the east column.

``scripts/idle_power.sh`` on the same inputs at the typical corner gave
``Idle to workload: 13.70% (limit 15%)``. The top's own cells draw 14.0 mW
with every slice idle, most of it in their clock tree and the registers
outside its gates, against 5.7 mW on the placed top without a tree. The
margin is small and has to be taken again on the routed top.
