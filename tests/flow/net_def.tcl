read_db $::env(NET_DB)
write_def $::env(NET_DEF)
