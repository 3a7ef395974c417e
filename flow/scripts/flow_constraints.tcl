# Flow-only changes to the functional constraints, written into the flow's own SDC

# The functional SDC holds scan_en at 0. Repair leaves a constant net alone, so
# scan_en reached every SE pin unbuffered (51 ns of slew in the slice), and shift
# paths would get no hold repair. For the flow it is a free input on clk_core;
# sign-off still times each mode with its own SDC.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay 0 -clock [get_clocks clk_core] $scan_enable

# Once the tree is built, every scan enable pin misses hold against an input
# delay of 0. Sign-off never times scan_en for hold, since both modes hold it
# constant, so the flow leaves it out of hold repair too. At the top, scan_en
# also reaches clk_dma and clk_ring flops, whose crossing bound of one clk_core
# period would then apply, so its setup is bounded by the 5 ns that shift mode
# leaves it instead, and repair does not chase a constant.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -hold -from $scan_enable
  set_max_delay 5000 -from $scan_enable
}

# Block and macro inputs carry no slew limit of their own, so repair left a 430 um
# net into a slice pin at 1.5 ns of slew. The kit's cell limit is applied to every pin.
set_max_transition 320 [current_design]
