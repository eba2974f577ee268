source flow/settings.tcl
source flow/eco_common.tcl

# ROUTING OF ONE ECO WINDOW
# The session reads the placed ECO (eco_place.tcl) and keeps only what lies in
# its window and a halo around it: the cells, the special shapes and the wires
# of the nets held. The die and the global-routing grid become the window, so
# that pin access and every iteration of the router cover the window alone
# (run record r19: over the whole die, iteration 0 visited every worker of the
# block for 57 nets). The nets to route are the window's changed nets and the
# nets that lie wholly in it (eco_window_N.txt); every other net keeps its
# wire as an ordinary net without guides, which the router judges but does
# not move. Each net to route is routed from new guides.
set index $::env(ECO_WINDOW)
set channel [open $flow_dir/reports/eco_windows.txt]
set window {}
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 6} { error "eco window: unparsed line in eco_windows.txt: $line" }
    if {[lindex $line 0] == $index} { set window [lrange $line 1 4] }
}
close $channel
if {$window eq ""} { error "eco window: no window $index in eco_windows.txt" }
set routed [dict create]
set channel [open $flow_dir/reports/eco_window_$index.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2 || [lindex $line 1] ni {changed local}} { error "eco window: unparsed line in eco_window_$index.txt: $line" }
    dict set routed [lindex $line 0] [lindex $line 1]
}
close $channel

read_db $flow_dir/5_3_eco_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_box [eco_grow $window [expr {round($eco_window_halo * $dbu)}]]

# CUT
set cells 0
foreach inst [$block getInsts] {
    if {![eco_overlaps [eco_rect [$inst getBBox]] $keep_box]} {
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach bterm [$block getBTerms] {
    set outside 1
    foreach pin [$bterm getBPins] {
        if {[eco_overlaps [eco_rect [$pin getBBox]] $window]} { set outside 0 }
    }
    if {$outside} { odb::dbBTerm_destroy $bterm }
}
set special_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![eco_overlaps [eco_rect $sbox] $keep_box]} {
                odb::dbSBox_destroy $sbox
                incr special_shapes
            }
        }
    }
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed $name]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    $net clearGuides
    set box [eco_wire_box $net]
    if {$box ne "" && [eco_overlaps $box $keep_box]} {
        incr held
        continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
dict for {name kind} $routed {
    if {[$block findNet $name] eq "NULL"} { error "eco window: net $name is not in the database" }
}
puts [format "eco window %d: %d nets to route (%d changed), %d held; %d cells and %d special shapes outside left out" \
    $index [dict size $routed] [llength [dict keys [dict filter $routed value changed]]] $held $cells $special_shapes]

# GLOBAL ROUTING
# The global router would route every ordinary net and stops on pins outside
# the die, so it runs before the die shrinks, with the held nets made special
# for that call alone.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set hidden {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    $net setSpecial
    lappend hidden $net
}
global_route -verbose
foreach net $hidden { $net clearSpecial }
dict for {name kind} $routed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "eco window: net $name has no guide"
    }
}

# The die and the router's grid become the window.
lassign $window x0 y0 x1 y1
lassign [eco_gcell_step $block] origin_x origin_y step
$block setDieArea [odb::Rect die_box $x0 $y0 $x1 $y1]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX $x0 [expr {($x1 - $x0 + $step - 1) / $step}] $step
$grid addGridPatternY $y0 [expr {($y1 - $y0 + $step - 1) / $step}] $step

detailed_route -output_drc $flow_dir/reports/eco_window_${index}_drc.rpt -verbose 1 -droute_end_iter $eco_window_end_iteration
write_db $flow_dir/5_3_eco_window_$index.odb
