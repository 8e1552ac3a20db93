read_db $::env(VIEW_DB)

# every routing layer is blocked over the block, so the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
