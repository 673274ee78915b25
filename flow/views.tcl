read_db $::env(VIEWS_ODB)

# abstract
# every layer in use is closed over the whole block, so the top reaches the block at its pins only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
