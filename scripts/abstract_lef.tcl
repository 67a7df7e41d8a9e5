read_db $::env(LEF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
