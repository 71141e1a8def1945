read_db $::env(ROUND_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUND_RCX_RULES)
write_spef $::env(ROUND_SPEF).tmp
file rename -force $::env(ROUND_SPEF).tmp $::env(ROUND_SPEF)
