source flow/settings.tcl
source flow/eco_common.tcl

# ECO PLACEMENT AND WINDOWS
# The repair session (eco.tcl, SS, TT and FF together) and the one-corner hold
# sessions (eco_hold.tcl) changed cells only. This session places what they
# changed, takes the wires of the nets that they touched and cuts the block
# into windows around those nets. Each window is routed in a session of its
# own (eco_window.tcl), and eco_splice.tcl copies the routed wires back.
read_db $flow_dir/5_3_hold.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGES
set changed_cells [dict create]
set original [dict create]
set removed 0
foreach list {eco_repair eco_hold_func_ss eco_hold_func_tt eco_hold_func_ff eco_hold_shift_ss eco_hold_shift_tt eco_hold_shift_ff} {
    set channel [open $flow_dir/reports/$list.txt]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4 && [llength $line] != 3} { error "eco: unparsed line in $list.txt: $line" }
        lassign $line kind name old
        switch -- $kind {
            added {
                dict set changed_cells $name 1
                if {![dict exists $original $name]} { dict set original $name "" }
            }
            resized {
                dict set changed_cells $name 1
                if {![dict exists $original $name]} { dict set original $name $old }
            }
            removed { incr removed }
            default { error "eco: unparsed line in $list.txt: $line" }
        }
    }
    close $channel
}
set added {}
set resized {}
dict for {name old} $original {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$old eq ""} { lappend added $inst } else { lappend resized $inst }
}
set changed_nets [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
    }
}
set report [open $flow_dir/reports/eco_changes.txt w]
foreach inst $added { puts $report "added   [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized {
    puts $report "resized [$inst getName] [dict get $original [$inst getName]] -> [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $changed_nets]] { puts $report "net     $name" }
close $report
puts [format "eco changes: %d cells added, %d resized, %d removed, %d nets to route" \
    [llength $added] [llength $resized] $removed [dict size $changed_nets]]

# Every cell that no session changed is held firm, so that legalization places
# only the added and resized ones.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The wires of every net whose pins changed go.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# WINDOWS
# Each changed net's pins with a margin bound a box; overlapping boxes merge,
# and each box, widened to whole global-routing cells, is a window. The
# windows' router sees every net whose pins and wire lie wholly in the window,
# and moves it if it must (a held wire over a new cell's pin was otherwise a
# short that no iteration mended, run record r19); nets with a non-default
# rule (the clock tree's trunks) stay as they are. Every other net is held.
set margin [expr {round($eco_window_margin * $dbu)}]
set boxes {}
foreach name [dict keys $changed_nets] {
    set box [eco_pin_box [$block findNet $name]]
    if {$box eq ""} { error "eco: changed net $name has no pin" }
    lappend boxes [eco_grow $box $margin]
}
set boxes [eco_merge $boxes]
lassign [eco_gcell_step $block] origin_x origin_y step
set die [$block getDieArea]
set windows {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $origin_x + (($x0 - $origin_x) / $step) * $step)}]
    set y0 [expr {max([$die yMin], $origin_y + (($y0 - $origin_y) / $step) * $step)}]
    set x1 [expr {min([$die xMax], $origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step)}]
    set y1 [expr {min([$die yMax], $origin_y + (($y1 - $origin_y + $step - 1) / $step) * $step)}]
    lappend windows [list $x0 $y0 $x1 $y1]
}
set windows [eco_merge $windows]

set window_nets [lrepeat [llength $windows] {}]
foreach name [lsort [dict keys $changed_nets]] {
    set box [eco_pin_box [$block findNet $name]]
    set index [eco_window_of $windows $box]
    if {$index < 0} { error "eco: changed net $name lies in no window" }
    lset window_nets $index [concat [lindex $window_nets $index] [list [list $name changed]]]
}
set locals 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    set box [eco_pin_box $net]
    if {$box eq ""} continue
    set index [eco_window_of $windows $box]
    if {$index < 0 || ![eco_within [eco_wire_box $net] [lindex $windows $index]]} continue
    lset window_nets $index [concat [lindex $window_nets $index] [list [list [$net getName] local]]]
    incr locals
}

set area 0.0
set channel [open $flow_dir/reports/eco_windows.txt w]
for {set index 0} {$index < [llength $windows]} {incr index} {
    lassign [lindex $windows $index] x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts $channel "$index $x0 $y0 $x1 $y1 [llength [lindex $window_nets $index]]"
    set list [open $flow_dir/reports/eco_window_$index.txt w]
    foreach entry [lindex $window_nets $index] { puts $list $entry }
    close $list
}
close $channel
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "eco windows: %d windows, %.0f um2 (%.1f%% of the die), %d changed and %d local nets" \
    [llength $windows] $area [expr {100.0 * $area / $die_area}] [dict size $changed_nets] $locals]

# A removed cell leaves wires to pins that are gone on nets that no list names,
# and windows over much of the die cost what the whole block does: either
# sends the stage to the whole-block route (eco_route.tcl).
set status [open $flow_dir/reports/eco_route_status.txt w]
if {$removed > 0} {
    puts $status "whole-block: $removed cells removed"
} elseif {$area > $eco_window_area_limit * $die_area} {
    puts $status [format "whole-block: windows over %.0f%% of the die" [expr {100.0 * $eco_window_area_limit}]]
} else {
    puts $status windows
}
close $status
write_db $flow_dir/5_3_eco_place.odb

# The router's DRC of each window before the routing, for eco_splice.tcl to
# compare with. The router's check keeps the design that it reads at its first
# call, so this comes after everything else in the session.
set half [expr {$dbu / 2}]
for {set index 0} {$index < [llength $windows]} {incr index} {
    eco_check_box [eco_grow [lindex $windows $index] $half] $flow_dir/reports/eco_window_${index}_before.rpt
}
