read_db $::env(ROUND_DB)
define_process_corner -ext_model_index 0 X
# the extractor's lateral context in tracks and vertical context in levels, which are its defaults; pricing and
# the planner's keep-out of listed nets take the same reach
extract_parasitics -ext_model_file $::env(ROUND_RCX_RULES) -cc_model $::env(ROUND_EXTRACT_TRACKS) \
  -context_depth $::env(ROUND_EXTRACT_LEVELS)
write_spef $::env(ROUND_SPEF).tmp
file rename -force $::env(ROUND_SPEF).tmp $::env(ROUND_SPEF)
