read_db $::env(VIEWS_DB)

# The block routes signals on M2 to M7 and its grid fills M8 and M9, so every
# layer it uses is closed over the whole outline and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bandicoot_aln.lef
