# DEF for the viewer

read_db $::env(INPUT_DB)
write_def $::env(DEF_FILE)
