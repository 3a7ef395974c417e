# Slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps

source [file join [file dirname [info script]] supply_connect.tcl]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(EQM_M6_PITCH) \
  -offset $::env(EQM_M6_OFFSET) \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their supply pins are M4 bars, reached by M5 straps across each macro
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.8 1.08 1.8 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
