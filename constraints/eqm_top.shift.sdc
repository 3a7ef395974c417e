# eqm_top, scan shift mode (ps, fF)

# scan_clk
# One clock enters on all three clock pins, so every chain shifts on the same
# edge whatever its functional domain.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_dma clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_en is high in shift mode: every scan flop takes its scan input and every
# clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Functional crossings
# scan_en is 1 in this mode, so every scan flop takes SI and none samples D
# (SDFHx1: QN = !(SE ? SI : D), and the swap ties every SE to scan_en). With one
# clock on all three clock pins, the D pins of the registers that take a word,
# a pointer or a toggle from another functional domain would be timed for hold
# across trees whose insertions differ by hundreds of picoseconds. Their hold
# checks are left out: the first stages of the crossings' synchronizers in the
# EQE FIFO, the MSI-X unit and the ring node, the ring node's frame registers on
# both sides of its crossing, and the MSI-X table access registers on both
# sides of its crossing, as the crossings in the sign-off configuration name
# them. The reset synchronizers keep their checks, since the reset pins are
# plain inputs in this mode. Setup stays timed at the shift period. The
# argument is in doc/constraints.rst, shift mode.
set crossing_receivers [get_cells {u_eqe_fifo.*_sync.stage1* u_msix.*_sync.stage1*
  u_ring_node.*_sync.stage1* u_ring_node.mgmt_* u_ring_node.core_word*
  u_ring_node.ring_word* u_msix.ring_* u_msix.mgmt_rdata_msix*}]
set_false_path -hold -to [get_pins -of_objects $crossing_receivers -filter "direction == input && name == D"]

# Drivers and loads
# The timing views are written with EQM_TIMING_VIEW set, because a driving cell
# would be counted into every arc of the view.
set_load 10 [all_outputs]
if {![info exists ::env(EQM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram and fakeregfile views are typical only, so their instances take
# 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets, every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
