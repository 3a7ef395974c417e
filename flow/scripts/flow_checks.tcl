# Placement gate: constraints, macros and supplies
#
# Each finding stops the run, unless EQM_CHECKS is set to "report".

set findings 0

proc flow_finding {message} {
  upvar findings findings
  incr findings
  if {[info exists ::env(EQM_CHECKS)] && $::env(EQM_CHECKS) eq "report"} {
    utl::warn FLW 740 $message
  } else {
    utl::error FLW 740 $message
  }
}

# A constraint that matches nothing shows as a warning when the SDC is read again
tee -quiet -variable sdc_messages [list read_sdc $::env(EQM_SDC)]
foreach line [split $sdc_messages "\n"] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    flow_finding "SDC: $line"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
tee -quiet -variable setup_messages {check_setup -verbose}
foreach line [split [string trim $setup_messages] "\n"] {
  if {[string trim $line] ne ""} {
    flow_finding "check_setup: $line"
  }
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  flow_finding "check_placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_finding "Macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    flow_finding "Macro [$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0
        && [$box xMax] > [[$other getBBox] xMin] && [[$other getBBox] xMax] > [$box xMin]
        && [$box yMax] > [[$other getBBox] yMin] && [[$other getBBox] yMax] > [$box yMin]} {
      flow_finding "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin on its net, and each net in one piece. Buffers from repair come
# without supply connections, so they are connected first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      flow_finding "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flow_finding "check_power_grid $net: $message"
  }
}

utl::info FLW 741 "Placement gate: $findings findings"
