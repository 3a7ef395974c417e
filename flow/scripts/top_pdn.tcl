# Top power grid: rails on M1 and M2, straps on M5 to M7, supply pins on the M7 straps

source [file join [file dirname [info script]] supply_connect.tcl]

# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45
set v6_pitch {0.08 0.08}

# Standard cells in the strips, the middle channel and the end columns
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(EQM_TOP_M6_PITCH) \
  -offset $::env(EQM_TOP_M6_OFFSET)
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $::env(EQM_TOP_M7_OFFSET) \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_pitch

# Slices: the M7 straps land on each slice's M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells eqm_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_pitch

# SRAMs: their M4 supply bars are reached by M5 straps across each macro
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeregfile_64x64 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Dense M6 over each macro, tied to the M7 straps above it. With M6 of its own
# this grid cuts the top grid's M6 straps at every halo, which is why the pitch
# is tight here. M7 must stay out of this grid, since it would also cut the M7
# supply pins over the whole east column.
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $v6_pitch
