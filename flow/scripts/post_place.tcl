# After detailed placement: the placement gate, then the timing read-out

source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] placed_timing.tcl]
