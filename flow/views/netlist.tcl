read_db $::env(VIEWS_DB)

# PHYSICAL-ONLY CELLS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_masters $::env(VIEWS_DIR)/bandicoot_aln.v
