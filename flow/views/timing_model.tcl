source flow/views/libraries.tcl

# One corner a session. With both loaded, the fast model took the slow
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)
foreach lib [corner_libraries [string toupper $corner]] {
    read_liberty $lib
}
# The SPEF goes in before the SDC. The SDC's set_load on every port reaches VDD
# and VSS too, and OpenROAD crashes on that once a timing graph exists.
read_spef $::env(VIEWS_DIR)/bandicoot_aln.spef

# The constraints come from a copy of the function mode without
# set_driving_cell, because the model would count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/func_model.sdc

write_timing_model -library_name bandicoot_aln_$corner -cell_name bandicoot_aln \
    $::env(VIEWS_DIR)/bandicoot_aln_$corner.lib
