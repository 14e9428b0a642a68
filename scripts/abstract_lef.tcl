read_db $::env(LEF_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
