004: cell counts at the first synthesis
=======================================

Both levels were synthesized with the committed mapping (run 002) at the slow
corner, to set the event queue's depth against the slice's estimate of 20,000
cells. The counts are Yosys's ``stat`` after ABC and before the scan swap,
macros included. The slice was synthesized at several depths from the same RTL
by setting ``VERILOG_TOP_PARAMS`` on the command line.

Each step of four entries costs about 3,700 cells, most of them the 163-bit
entries and their read multiplexer. Depth 8 comes nearest 20,000 cells and is
inside the accepted range (8 to 32). The RTL's default became 10, the smallest
depth at which the sustained workload keeps one completion per slice-cycle.
The count at 10 was taken later, from the RTL with that default.

.. list-table::
   :header-rows: 1

   * - Level
     - ``EVQ_DEPTH``
     - Cells
     - Flops
     - Area (um2, macros included)
     - Against the estimate
   * - Slice
     - 8
     - 22,248
     - 3,896
     - 5,325
     - 20,000, 11% over
   * - Slice
     - 10
     - 23,693
     - 4,224
     - 5,553
     - 20,000, 18% over
   * - Slice
     - 12
     - 25,911
     - 4,550
     - 5,796
     - 20,000, 30% over
   * - Slice
     - 16
     - 29,642
     - 5,202
     - 6,274
     - 20,000, 48% over
   * - Top, own cells
     - 16
     - 32,589
     - 8,746
     - 4,743 without slices and macros
     - 12,000, 172% over

The top's own cells are nearly three times the estimate. By area at the start
of placement, the event collection registers take 1,215 um2, the MSI-X unit
703, the EQ producer 419, the arm distribution 393 and the EQE output 308, with
2,208 um2 of cells whose names no longer show their unit after flattening.

Not checked here: timing and area after placement at the new depth, which
run 006 took.
