source flow/views/libraries.tcl

# Both corners are loaded so that the reference pins of the port delays lie
# nearest the mean clock arrival at each of them.
read_db $::env(VIEWS_DB)
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [corner_libraries [string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $::env(VIEWS_DIR)/bandicoot_aln.spef
}

# With the tree built, the port delays are written with the reference pins that
# the committed SDC chose, so the written file no longer sources the sign-off procedures.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/$mode.sdc
