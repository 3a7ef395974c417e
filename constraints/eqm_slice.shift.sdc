# eqm_slice, scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_en is high in shift mode: every scan flop takes its scan input and the
# regional gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The timing views for the top are written with EQM_TIMING_VIEW set, because a
# driving cell would be counted into every arc of the view.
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
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets, half the shift period plus 100 ps for the top's port buffers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5100 $data_inputs
set_input_delay {*}$outside -min -25 $data_inputs
set_output_delay {*}$outside -max 5100 [all_outputs]
set_output_delay {*}$outside -min -25 [all_outputs]
