read_db $::env(ROUND_DB)
write_def $::env(ROUND_DEF)
