read_db $::env(ODB_FILE)

# every layer that the block uses is closed over it, pins and supply pins aside
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
