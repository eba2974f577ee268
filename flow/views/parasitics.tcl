read_db $::env(VIEWS_DB)

# ROUTED CHECK
# Extraction of a block without detailed wires still writes a SPEF, with pin
# capacitances only. Stop here instead, so that no such file is delivered.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
    error "$unrouted signal nets of $::env(VIEWS_DB) have no detailed routing"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/bandicoot_aln.spef
