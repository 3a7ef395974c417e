011: top clock tree and pin access
==================================

The top went from placement through its clock tree twice, on the views of the
routed slice (record 010). Both runs stopped before routing, and the second
found a fault in the slice's pin plan.

``flow/scripts/top_trunk.tcl`` added the feed, the root stage, the two middle
stages and the four taps, and moved the slices' clock pins to the taps. The
target is the slice pins' mean plus the routed slice's mean flop latency at
the slow corner (204 ps, ``EQM_SLICE_FLOP_LATENCY``). The tree builder had
clocked only the top's own registers, whose mean already matched the target,
so the branch delay added no stage. These are placement estimates::

    Trunk: mean arrival at the slice clock pins 247.9 ps
    clk_core_branch: 455.5 ps, target 451.9 ps

In the first attempt repair after the tree found 4,848 hold endpoints, almost
all ``SI`` pins of the top's chains, from -72.5 ps, and inserted 8,044 hold
buffers at the 15 ps margin. Detailed placement then failed (``DPL-0036``) on
11 instances of ``u_collect`` in the full middle channel. The chains are
stitched by location, so neighbouring flops behind different clock gates
follow each other, and the stock tree had balanced the gated branches only
coarsely. The tree builder now balances levels across the gates
(``-balance_levels``), and the top's hold margin is 5 ps, since the top's own
paths are timed whole.

In the second attempt repair found 1,824 hold endpoints (worst -123.6 ps, an
``SI`` pin in ``u_eq_producer``), inserted 4,337 buffers, and detailed
placement passed. Global routing then stopped in pin access on the first
instance of each slice orientation::

    [ERROR DRT-0073] No access point for u_slice0/ring_in_data[0] (eqm_slice).
    [ERROR DRT-0073] No access point for u_slice4/ring_in_data[0] (eqm_slice).

Trials of ``pin_access`` on the database showed that the fault followed the
pins and not their surroundings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Every obstruction of the slice's LEF removed
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - Every standard cell of the top removed, or its supply wires
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - The top's other macros removed
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - The pin moved 48 nm up or down, or made taller or longer
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - ``ring_in_*`` disconnected in every slice
     - ``DRT-0073`` on ``ring_out_data[0]``
   * - Via-in-pin allowed on M4 and M5, one access point asked for
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - Every ring pin moved to M2
     - ``DRT-0073`` on ``ring_in_data[0]``
   * - Every ring pin moved to M6
     - pin access passes

No M4 flank pin of the slice could be reached at the top, while its M5 pins
on the inner and outer edges could. The ring pins are now on M6, in the band
between two pairs of the slice's M6 supply straps nearest the old gap, and the
slice is rebuilt from its floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - Hold margin of repair
     - 15 ps
     - 5 ps
   * - Hold endpoints before repair
     - 4,848 (worst -72.5 ps)
     - 1,824 (worst -123.6 ps)
   * - Hold buffers
     - 8,044
     - 4,337
   * - Stage reached
     - tree, detailed placement failed
     - tree, pin access failed

Not found: the cause of the failure on M4. Not run: routing, and any timing
of the top after its tree other than the flow's estimates.
