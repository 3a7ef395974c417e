002: adder map, ABC and threshold voltages
==========================================

To choose the synthesis mapping we placed the slice twice from the same RTL,
once with the platform's stock mapping and once with the mapping that the
committed configuration uses. Both runs went
through the same floorplan scripts, scan swap and stitch. The stock run had
the 108.0 um die and the other the 110.16 um die of run 001.

With the stock mapping the worst paths are register to register in
``u_pipe``::

    -278.4  u_pipe  u_pipe  u_pipe.k3_valid$_SDFF_PP0_/QN -> u_pipe.cpl_hold$_SDFF_PP1_/D
    -210.5  u_pipe  u_pipe  u_pipe.s3_loop_kr$_DFF_P_/QN -> u_pipe.s4[24]$_DFF_P_/D

With the committed mapping no register-to-register path fails (the worst has
63.5 ps to spare), the cell area is a little smaller and the SLVT share stays
far below the 28% limit. We keep an empty adder map, ``-noabc`` and all three
threshold voltages. RVT is named first, so that flops, clock cells and tie
cells stay RVT.

.. list-table::
   :header-rows: 1

   * - Setting or figure
     - Stock
     - Committed
   * - ``ADDER_MAP_FILE``
     - ``cells_adders_R.v`` (FAx1, HAxp5)
     - empty
   * - ``SYNTH_ARGS``
     - empty (Yosys runs ABC inside ``synth``)
     - ``-noabc``
   * - ``ASAP7_USE_VT``
     - ``RVT``
     - ``RVT LVT SLVT``
   * - Cells after synthesis
     - 30,688
     - 29,683
   * - Cell area after placement
     - 4,185 um2
     - 4,149 um2
   * - SLVT share of cells
     - 0%
     - 5.1%
   * - Setup WNS, TNS at placement (slow)
     - -278.4 ps, -25,915 ps
     - -29.2 ps, -671.5 ps
   * - Failing endpoints
     - 324 (``u_wheel`` 181, ``u_evq`` 92, ``u_pipe`` 45, ``u_ring`` 6)
     - 52 (``u_evq`` 51, ``u_ring`` 1)

Not tried: ``ABC_AREA``, which was left at its default. The two runs also
differ in die width, which this comparison does not separate.
