source flow/settings.tcl

set extract_db $flow_dir/5_2_route.odb
if {[info exists ::env(EXTRACT_DB)]} { set extract_db $::env(EXTRACT_DB) }
read_db $extract_db

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $extract_db].spef
