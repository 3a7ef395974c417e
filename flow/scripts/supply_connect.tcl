# Supply nets and their connections, for both levels

# global_connect skips dont_touch instances, which would leave the clock gates unpowered
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_touch $clock_gates
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_dont_touch $clock_gates

set_voltage_domain -name CORE -power VDD -ground VSS
