# Scan flops in place of plain flops

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 710 "No scan_en net"
}

# DFFHQN and SDFH agree on CLK, D and QN, and their Liberty gives QN the stored D,
# so the swap keeps the logic. odb refuses swapMaster between masters with different
# pin counts, so each flop is rebuilt under its own name. SI is tied to the flop's own
# QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 711 "No scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Flops that cannot take a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    utl::error FLW 713 "Flop [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Every clock gate takes scan_en on its test enable. The gates are not set
# dont_touch here: repair then could not buffer scan_en (RSZ-3006 on the gate's SE
# pin). They stay as they are because ICG* is in DONT_USE_CELLS.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    utl::error FLW 714 "Clock gate [$inst getName] has its SE pin off scan_en"
  }
}

utl::info FLW 715 "Swapped $swapped flops to scan flops"
