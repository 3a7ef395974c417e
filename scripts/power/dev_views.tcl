# Netlist and estimated parasitics of a placed or clock-tree database, for development runs

read_db $::env(EQM_POWER_DB)
set out_dir $::env(EQM_POWER_OUT)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v

# Placement estimate with the platform's layer resistance and capacitance
foreach lib $::env(EQM_POWER_LIBS) {
  read_liberty $lib
}
source $::env(EQM_POWER_RC)
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
