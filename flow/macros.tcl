source flow/settings.tcl

read_db $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# MACRO COLUMNS
# The kit's macros have every pin on their west edge, so MY turns the pins east.
# Within a column the instances are sorted by path, which puts the lower bank
# numbers in the north and the west of a pair.
foreach column $macro_columns {
    lassign $column master_name path fraction facing
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match *$path* [$inst getName]]} {
            lappend insts [$inst getName]
        }
    }
    set insts [lsort -dictionary $insts]
    set master [[ord::get_db] findMaster $master_name]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set centre [expr {$core_left + round($fraction * $core_width / $site_width) * $site_width}]

    if {$facing eq "pair"} {
        if {[llength $insts] != 4} { error "$master_name under $path: [llength $insts] instances, a pair column takes 4" }
        set channel [dict get $channel_width $master_name]
        set west [expr {$centre - round(($channel / 2 + $width) / $site_width) * $site_width}]
        set east [expr {$centre + round($channel / 2 / $site_width) * $site_width}]
        set slots [list \
            [list $west [expr {$core_top - $height}] MY] [list $east [expr {$core_top - $height}] R0] \
            [list $west $core_bottom MY] [list $east $core_bottom R0]]
    } else {
        if {[llength $insts] != 2} { error "$master_name under $path: [llength $insts] instances, a lone column takes 2" }
        set slots [list [list $centre [expr {$core_top - $height}] MY] [list $centre $core_bottom MY]]
    }

    foreach name $insts slot $slots {
        lassign $slot x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        puts [format "%-48s %-20s %8.3f %8.3f %s" $name $master_name $x $y $orientation]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no slot in the plan"
    }
}

write_db $flow_dir/2_2_macros.odb
