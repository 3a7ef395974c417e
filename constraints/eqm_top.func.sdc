# eqm_top, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_dma
create_clock -name clk_dma -period 1250 [get_ports clk_dma]
set_clock_uncertainty -setup 35 [get_clocks clk_dma]
set_clock_uncertainty -hold 10 [get_clocks clk_dma]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# scan_en is low in functional mode, which keeps every clock gate under its own
# enable and every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets, from the mean arrival of each clock at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dma [at_mean_arrival clk_dma]
set ring [at_mean_arrival clk_ring]

# Completions, north and south edges
set_input_delay {*}$core -max 400 [get_ports {cpl*_valid cpl*_data*}]
set_input_delay {*}$core -min 0 [get_ports {cpl*_valid cpl*_data*}]
set_input_delay {*}$core -max 550 [get_ports cpl*_wake]
set_input_delay {*}$core -min 0 [get_ports cpl*_wake]
set_output_delay {*}$core -max 400 [get_ports cpl*_ready]
set_output_delay {*}$core -min 0 [get_ports cpl*_ready]

# Arm doorbell, west edge
set_input_delay {*}$core -max 550 [get_ports {arm_valid arm_data*}]
set_input_delay {*}$core -min 0 [get_ports {arm_valid arm_data*}]
set_output_delay {*}$core -max 550 [get_ports arm_ready]
set_output_delay {*}$core -min 0 [get_ports arm_ready]

# EQE output, east edge
set_output_delay {*}$dma -max 560 [get_ports {eqe_valid eqe_data* eqe_addr*}]
set_output_delay {*}$dma -min 0 [get_ports {eqe_valid eqe_data* eqe_addr*}]
set_input_delay {*}$dma -max 500 [get_ports eqe_credit]
set_input_delay {*}$dma -min 0 [get_ports eqe_credit]

# MSI-X, east edge
set_output_delay {*}$dma -max 560 [get_ports {msix_valid msix_vector*}]
set_output_delay {*}$dma -min 0 [get_ports {msix_valid msix_vector*}]
set_input_delay {*}$dma -max 560 [get_ports msix_ack]
set_input_delay {*}$dma -min 0 [get_ports msix_ack]

# Management ring, west edge
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame}]

# Scan chain ends
# Bits 33 to 0 carry clk_core chains (four per slice, then the top's two), bit 34
# the top's clk_dma chain and bit 35 its clk_ring chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit <= 33} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$dma -max 500 [get_ports {scan_in[34]}]
set_input_delay {*}$dma -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$dma -max 560 [get_ports {scan_out[34]}]
set_output_delay {*}$dma -min 0 [get_ports {scan_out[34]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[35]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[35]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[35]}]

# Resets
# The three reset pins are asynchronous and reach only two-flop synchronizers in
# every domain that shares a crossing with them. Each path is held to one
# clk_core period so that the synchronizers of one reset release within a cycle
# of each other, and hold is not checked because the first stage may go
# metastable by design.
# The zero input delays only give the pins an arrival for the bound to act on.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_dma [get_ports rst_dma_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set reset_pins [get_ports {rst_core_n rst_dma_n rst_ring_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings between clk_core and clk_dma
# The EQE FIFO's Gray write pointer and the MSI-X table request toggle with its
# held address and data go from clk_core to clk_dma through synchronizers.
# Bounding them to one clk_core period keeps the skew between pointer bits, and
# between held data and its toggle, below the faster clock's period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dma]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dma]

# The Gray read pointer and the MSI-X acknowledge toggle with its read data come
# back from clk_dma to clk_core, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dma] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dma] -to [get_clocks clk_core]

# Crossings between clk_ring and clk_core
# The ring node hands each whole frame to clk_core with a request toggle and
# takes it back with an acknowledge toggle. The frame words are held until the
# toggle has crossed, so one clk_core period bounds the words and the toggles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
