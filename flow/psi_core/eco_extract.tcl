# extraction of the routed database for the hold repair, in a session of its own
read_db $::env(PSI_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PSI_ECO_SPEF)
