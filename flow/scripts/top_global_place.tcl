# Top after global placement: the management bus into the port strips, then
# the scan chains, which are stitched by location
source [file join [file dirname [info script]] top_bus_strips.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
