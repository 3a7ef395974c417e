012: slice sign-off
===================

The slice of record 010 went through three whole runs of ``signoff run
signoff/eqm_slice.toml``. The third passes.

The first run stopped every timing check on ``eqm_slice.shift.sdc``, which
used ``$data_inputs`` after the driving cells had moved under
``EQM_TIMING_VIEW``. Its gate-level runs failed in ``eqm_eqe_out`` from the
first random start, because the unit's checks fired at the first ``clk_dma``
edge, before the synchronized reset arrived. Both were fixed. The RTL change
is in the assertions only, under ``SYNTHESIS``, and the synthesized netlist is
byte-identical.

The second run, on the database after the threshold-swap ECO, failed
``routing`` (6,839 ``Min_Area`` markers on M2 and more on M3 to M5), ``drc``,
``lvs`` (three database wires missing from the GDS) and ``electrical``. The
ECO had run ``extract_parasitics`` in the flow's own session, which dropped the
router's patch wires from the database. The routed DEF had 44,530 ``RECT``
patches, the final one 385. The ECO now extracts in a session of its own. The
slew misses were 84 pins at up to 0.41 ns on one net of 111 loads, which
repair had left within 0.32 ns on estimated wires.

For the third run the slice was rebuilt from its floorplan with repair margins
of 20% on slew and capacitance, the ring pins on M6 (record 011), and an ECO
round that takes the drivers of nets above 90% of the slew limit one threshold
down::

    ECO before: setup -17.8 ps, TNS -191.6 ps, hold 4.5 ps
    ECO after 100 swaps: setup 1.3 ps, TNS 0.0 ps, hold 4.5 ps
    ECO slew round 1: 2 drivers over the limit, 2 swapped
    SIGNOFF PASS eqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was made with ``--record``, and ``runs/signoff.csv`` holds its
figures: 1.0000 completions per slice-cycle and 1.9994 ``clk_dma`` cycles per
EQE under the sustained workload, 23,687 cells after synthesis, 3,659 um2 of
placed cells and 181,202 um of wire. The die is 95.472 by 116.37 um (core
93.312 by 114.21 um). The gate-level check passed all 20 runs, ten on the
synthesized and ten on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Run 2
     - Run 3
   * - Setup slack, func
     - +10.1 ps
     - +1.3 ps
   * - Hold slack, worst corner
     - +5.3 ps
     - +8.4 ps
   * - Pins over the slew limit
     - 84 (0.41 ns)
     - 0
   * - Router check, DRC deck, LVS
     - 8,115 ``Min_Area`` markers, 6 of 8 items failed, 3 wires missing
     - all passed
   * - Clock latency and skew at the registers
     - not read
     - 208.9 ps, 53.7 ps
   * - Power (typical, workload), of it macros
     - 27.90 mW
     - 27.93 mW, 23.61 mW
   * - Static IR drop
     - passed
     - 0.158% (limit 2.0%)
   * - Utilization of the core, placed cells
     - not read
     - 58.4%, 25,938

The setup margin of 1.3 ps is thin. The flow's own extraction read the same
figure, so the ECO's 10 ps margin was not reached on the last paths, whose
slowest stages were already SLVT or hold buffers. At the fast corner the
flow's extraction without driving cells gave 0.4 ps of hold slack, and
sign-off 9.7 ps. The scan shift simulation passes on this database
(``scripts/scan_shift.sh slice``, four chains of 1,056 flops, 98 s).

The top has no sign-off run yet. The items that sign-off reports as not
applicable (frozen, antenna, rebuilt, levels, faults, record) were not
checked on the slice.
