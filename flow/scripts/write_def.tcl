read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
