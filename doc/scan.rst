Scan chains and the shift simulation
====================================

Every flop of both levels is an ASAP7 ``SDFH`` scan flop. The flow swaps the
plain flops for their scan twins after floorplan and stitches the chains by
location after global placement (``flow/scripts/scan_swap.tcl`` and
``flow/scripts/scan_stitch.tcl``). Each clock domain gets its own chains, so no
chain needs a lockup latch. The flops of a domain are split into equal stripes
in x, and each stripe is walked as a serpentine of 5 um rows from the north
edge. The stitch report (``FLW-0722`` in the global placement log) gives each
chain's length. Once the clock tree is built, every chain is put in clock leaf
order with the same flops (see `Chain order`_).

In shift mode ``scan_en`` is high. Every clock gate (``ICGx1``) takes
``scan_en`` on its ``SE`` pin, so every gate is open, and every flop selects
``SI``. The kit's ``SDFH`` has only a ``QN`` output and its Liberty stores the
complement of the selected input. The stitch takes ``QN`` straight into the
next ``SI`` without an inverter, so every stage inverts. A chain with an even
number of flops delivers its input unchanged, and one with an odd number
delivers it inverted. The test equipment must apply that parity.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Scan ports
     - Clock
     - Flops per chain (3_place)
   * - ``eqm_slice``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_core``
     - 1056, 1056, 1056, 1056
   * - ``eqm_top``
     - ``scan_in[33:32]``, ``scan_out[33:32]``
     - ``clk_core``
     - 3267, 3268
   * - ``eqm_top``
     - ``scan_in[34]``, ``scan_out[34]``
     - ``clk_dma``
     - 2667
   * - ``eqm_top``
     - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_ring``
     - 151
   * - ``eqm_top``, slice ``s``
     - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - ``clk_core``
     - the slice's own four chains

The top's chains on bits 0 to 31 run inside the eight slice instances, which
the top's database holds as abstracts. Those chains are checked on the slice's
own database, and the top run checks only its own four chains.

Chain order
-----------

At global placement the leaves of the clock tree do not exist yet, so the
stitch can only follow location. Consecutive flops then often hang on
different leaf buffers, and every such shift path sees the difference of the
two leaves' arrivals as skew. On the slice's former tree, 186 of the 796
endpoints that missed the hold margin before repair were ``SI`` pins.
``post_cts.tcl`` prints that count ahead of repair (``Hold before repair``),
and its total equals repair's own ``RSZ-0046``.

``flow/scripts/scan_order.tcl`` orders every chain again after the tree, at
both levels. ``post_cts.tcl`` sources it after the slice's SRAM leaves and
ungated branch, or after the top's trunk, and before the SDC is read again and
timing is repaired. For each chain of ``EQM_SCAN_PLAN`` the script traces the
flops back from ``scan_out`` through buffers and groups them by the net on
their clock pin, their leaf. It visits the leaves as a serpentine of 10 um
bands over the chain's area, starting at the end nearer the chain's input,
and takes the flops of one leaf one after another, nearest first. A chain
keeps its flops, its length, its ports, the net into its first ``SI`` and its
port buffer, so a leaf that straddles two stripes is visited by both chains. A
chain that would end on a synchronizer's first stage ends on another flop of
that leaf, or else starts with the stage. Buffers that fed only the old order
are removed.

The script then traces every chain again and stops the run when one breaks
(``FLW-0724``) or its flops change (``FLW-0725``). We saw the first stop on a
copy of the slice's tree database in which one ``SI`` pin of chain 0 was
disconnected::

   [ERROR FLW-0724] Chain scan_out[0] breaks after 556 flops

``FLW-0723`` in the tree step's log gives each chain's leaf changes and its
flop-to-flop length before and after. The slice's figures at the tree, with
placement parasitics, both runs on the SRAM leaves of :doc:`slice` (section
Clock tree):

.. list-table::
   :header-rows: 1

   * - Slice, tree step
     - Stitch order
     - Leaf order
   * - Leaf changes, chains 0 to 3
     - 388, 370, 333, 397
     - 61, 68, 61, 60
   * - Flop-to-flop length, chains 0 to 3 (um)
     - 2,247, 2,302, 2,190, 2,196
     - 1,756, 1,971, 1,656, 1,751
   * - Endpoints below the 15 ps hold margin before repair
     - 495
     - 360
   * - Of them ``SI`` pins
     - 161
     - 25
   * - Hold buffers inserted after the tree
     - 304
     - 162

In leaf order each chain changes leaf once less than it has leaves, so every
leaf is visited in one run. That slice was routed from this order, and the
shift simulation on its ``5_route.odb`` (``--db``) passed: four chains of
1,056 flops, non-inverting, 1,136 bits compared on each, in 97 s of
simulation.

The top's tree step was run once with the new order, from the placement of
record 017's second build and against the same slice views (four threads,
``OR_SEED=1``). Its trunk and leaves came out as in that build (23 late clock
gates and 37 late leaf nets moved onto the trunk), and every chain kept its
length:

.. list-table::
   :header-rows: 1

   * - Top, tree step
     - Stitch order (record 017)
     - Leaf order
   * - Leaf changes, chains 32 to 35
     - 2,407, 2,344, 1,000, 74
     - 251, 254, 88, 15
   * - Endpoints below the 5 ps hold margin before repair
     - 1,153
     - 520
   * - Of them ``SI`` pins
     - not counted
     - 109
   * - Delay cells inserted by hold repair
     - 1,187
     - 521
   * - Worst setup slack after repair (ps)
     - 0.2
     - 0.8

The top was not routed with the new order.

How the shift test works
------------------------

``signoff`` does not trace scan chains, so we flush them ourselves in a
four-state gate-level simulation. ``scripts/scan_shift.sh`` does the following:

#. reads the chain list from the stitch report in the level's flow logs,
#. writes the netlist from the database with ``openroad`` (``read_db``,
   ``write_verilog``, without tap, filler and decap cells), together with the
   testbench's port map and an empty module for every hard block other than
   the SRAMs,
#. writes cell models from the kit's typical Liberty files of the three VT
   flavours with ``yosys read_liberty`` into ``build/scan/``. ``read_liberty``
   skips the statetable of the clock gate, so the project keeps its own model
   of the ``ICG`` cells in ``scripts/scan/icg_models.v``,
#. compiles the netlist, those models, the project's SRAM models
   (``macros/models/``) and ``scripts/scan/scan_shift_tb.sv`` with
   ``iverilog -g2012`` and runs ``vvp``.

The testbench drives every clock port from one 100 MHz scan clock. It holds
``scan_en`` and every reset input high (the scan flops have no asynchronous
reset, and the resets are active low) and every other input at 0. Each chain
gets its own pattern: 64 bits with a single one at bit ``8 + chain``, followed
by a 32-bit LFSR sequence seeded per chain. The LFSR part is 16 bits longer
than the longest chain of the run, so a crossed pair of chains shows as a
mismatch. On each falling edge the testbench samples every ``scan_out`` and
then drives the next pattern bit on every ``scan_in``. The run lasts
``64 + 2 * longest + 16`` cycles.

For a chain of length ``L``, the bit sampled in cycle ``n`` (``n >= L``) must
equal pattern bit ``n - L``, inverted when ``L`` is odd. Every sample from
cycle ``L`` on is compared. The flops start at X, so a sample that is still X
or Z after ``L`` cycles shows a break in the chain and fails the check. On a
failure the testbench searches for the lag and polarity at which the stream
does match, which gives the chain's real length when a flop was skipped or
added.

The script fails on any mismatch or unknown bit, on a stitch report that is
missing, cannot be parsed or lists a scan bit twice, on a netlist whose count
of scan flops differs from the report's total, on a missing tool, database,
Liberty file or netlist, on a compile error, on a simulation that stops without
a verdict, and on a time-out (300 s for ``openroad`` and ``yosys``, 600 s for
the compile, 1800 s for the run).

Running it
----------

::

   scripts/scan_shift.sh slice
   scripts/scan_shift.sh top

The script reads ``6_final.odb`` of the level when it exists and
``3_place.odb`` otherwise, and prints which one it read. ``--db FILE`` names
another database, and ``--netlist FILE`` replaces the written netlist (the
port map and stubs still come from the database). Outputs go to
``build/scan/eqm_slice/`` or ``build/scan/eqm_top/``, with ``vvp.log`` holding
the testbench's lines. The simulation runs on one thread. The script is not
part of CI.

Results
-------

The table's runs read the placed databases (``3_place.odb``). The routed
slice (record 012) was run again from its ``6_final.odb``: its four chains of
1,056 flops pass, 1,136 bits compared on each, in 98 s of simulation. The
routed top (record 016, a route that still has violations) was run from its
``6_final.odb``: its four chains pass, 3,164, 3,164, 2,667 and 151 flops long
(``scan_out[32]`` and ``[33]`` non-inverting, ``[34]`` and ``[35]``
inverting; 3,244, 3,244, 3,741 and 6,257 bits compared), in 690 s of
simulation. The table below holds the runs on placed databases, the top's
from an earlier placement with other chain lengths.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Length
     - Parity
     - Bits compared
     - Result
     - Simulation time
   * - ``eqm_slice``
     - ``scan_out[0]`` to ``scan_out[3]``
     - 1056 each
     - non-inverting
     - 1136 each
     - pass
     - 79 s
   * - ``eqm_top``
     - ``scan_out[32]``
     - 3267
     - inverting
     - 3349
     - pass
     - 492 s (one run for all four)
   * - ``eqm_top``
     - ``scan_out[33]``
     - 3268
     - non-inverting
     - 3348
     - pass
     -
   * - ``eqm_top``
     - ``scan_out[34]``
     - 2667
     - inverting
     - 3949
     - pass
     -
   * - ``eqm_top``
     - ``scan_out[35]``
     - 151
     - inverting
     - 6465
     - pass
     -

The slice run took 88 s in all and the top run 8 min 23 s, most of it in
``vvp``. Both ran on one thread each.

A failing input
---------------

To see the check fail, we made a copy of the slice netlist in which one flop
of chain 0 is bypassed. Its successor's ``SI`` was moved from the flop's ``QN``
(``_07270_``) to the flop's own ``SI`` net (``_04053_``). The net names belong
to the current placed database::

   sed 's/\.SI(_07270_)/.SI(_04053_)/' build/scan/eqm_slice/netlist.v > build/scan/bad/skip_one.v
   scripts/scan_shift.sh slice --netlist build/scan/bad/skip_one.v

The run exits with 1 and prints::

   chain scan_out[0] length 1056: FAIL, 586 mismatches and 0 unknown bits in 1136
     the stream matches after 1055 cycles, inverted
   chain scan_out[1] length 1056 non-inverting compared 1136 bits: pass
   chain scan_out[2] length 1056 non-inverting compared 1136 bits: pass
   chain scan_out[3] length 1056 non-inverting compared 1136 bits: pass
   SCAN SHIFT FAIL: 1 of 4 chains

Limits
------

The simulation has no delays. It shows that the chains are connected in the
stitched order, with the expected length and parity, and that the clock gates
open in shift mode. Shift timing (hold on the ``QN`` to ``SI`` paths, and
``scan_en`` reaching every flop and gate) is left to sign-off's timing in the
shift mode. The cell models carry only the Liberty functions, and the
``ICG`` model is the project's own. Capture, the reset inputs and ATPG are
outside this check.
