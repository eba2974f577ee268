read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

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

# LOGICAL AND PHYSICAL NETLISTS
# The physical netlist keeps every instance of the layout with its supply
# connections, for LVS and power checks at the chip level.
write_verilog -remove_cells $physical_masters $views/bandicoot_aln.v
write_verilog -include_pwr_gnd $views/bandicoot_aln_physical.v

set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} { incr physical }
}
puts "bandicoot_aln_physical.v: $physical physical-only instances of [llength [lsort -unique $physical_masters]] masters"
