read_db $::env(BUILD_DIR)/6_final.odb

# Every routing layer of the bank is taken in full, so the tile routes over it on M7 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sb_bank.lef
