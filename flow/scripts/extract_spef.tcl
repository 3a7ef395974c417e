# Parasitics of a routed database, in a session of its own, because
# extract_parasitics drops the router's patch wires from the database it runs on

read_db $::env(EQM_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EQM_EXTRACT_SPEF)
