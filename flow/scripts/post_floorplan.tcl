# After the floorplan: scan flops, then the flow's own constraints

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] flow_constraints.tcl]
