source flow/settings.tcl

read_db $flow_dir/results/1_synth.odb

# NETLIST AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# CORE AND DIE
# Utilization counts standard cells and macros over the core, before scan and repair.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
# The height is a whole number of eight-row steps (2.16 um, a multiple of the M4
# pitch), so that macros flush with the north edge keep their pins on track.
set height_step [expr {8 * $row_height}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Global placement places the pins again once the logic has a location.
constrain_pins
place_pins -hor_layers M4 -ver_layers M5

write_db $flow_dir/2_1_floorplan.odb
