# eqm_slice, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# scan_en is low in functional mode, which keeps the regional gate under its
# own enable and every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets, from the mean clk_core arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Completion intake, outer edge
set_input_delay {*}$outside -max 475 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$outside -min -25 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$outside -max 625 [get_ports cpl_wake]
set_input_delay {*}$outside -min -25 [get_ports cpl_wake]
set_output_delay {*}$outside -max 500 [get_ports cpl_ready]
set_output_delay {*}$outside -min -25 [get_ports cpl_ready]

# Event requests, inner edge
set_output_delay {*}$outside -max 500 [get_ports {evq_valid evq_data*}]
set_output_delay {*}$outside -min -25 [get_ports {evq_valid evq_data*}]
set_input_delay {*}$outside -max 500 [get_ports evq_ready]
set_input_delay {*}$outside -min -25 [get_ports evq_ready]

# Arms, inner edge
set_input_delay {*}$outside -max 500 [get_ports {arm_valid arm_data*}]
set_input_delay {*}$outside -min -25 [get_ports {arm_valid arm_data*}]
set_output_delay {*}$outside -max 500 [get_ports arm_ready]
set_output_delay {*}$outside -min -25 [get_ports arm_ready]

# Reset, tick and slice number, inner edge
set_input_delay {*}$outside -max 500 [get_ports {rst_n tick slice_id*}]
set_input_delay {*}$outside -min -25 [get_ports {rst_n tick slice_id*}]

# Ring, west and east flanks
set_input_delay {*}$outside -max 600 [get_ports {ring_in_valid ring_in_data* ring_in_frame ring_out_ready}]
set_input_delay {*}$outside -min -25 [get_ports {ring_in_valid ring_in_data* ring_in_frame ring_out_ready}]
set_output_delay {*}$outside -max 500 [get_ports {ring_out_valid ring_out_data* ring_out_frame ring_in_ready}]
set_output_delay {*}$outside -min -25 [get_ports {ring_out_valid ring_out_data* ring_out_frame ring_in_ready}]

# Scan chain ends, outer edge
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min -25 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
