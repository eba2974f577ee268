# ECO WINDOWS: settings and helpers shared by eco_place.tcl, eco_window.tcl
# and eco_splice.tcl. Boxes are lists {x0 y0 x1 y1} in database units.

# Margin around a changed net's pins that bounds its window, in um.
set eco_window_margin 4.0
# Cells, special shapes and held wires within this distance of a window stay
# in its session, so that the router sees all the metal at the window's edge, in um.
set eco_window_halo 3.0
# Windows over more than this share of the die go to the whole-block route.
set eco_window_area_limit 0.25
# Last iteration of the window's router (markers of held metal that it cannot
# move would keep it going to its own limit; run record r19).
set eco_window_end_iteration 10

proc eco_rect {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc eco_grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
proc eco_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc eco_within {a b} {
    if {$a eq ""} { return 1 }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc eco_union {a b} {
    if {$a eq ""} { return $b }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]
}
# Boxes that overlap become their union, until none overlap.
proc eco_merge {boxes} {
    set merged 1
    while {$merged} {
        set merged 0
        for {set i 0} {$i < [llength $boxes] && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
                if {[eco_overlaps [lindex $boxes $i] [lindex $boxes $j]]} {
                    set union [eco_union [lindex $boxes $i] [lindex $boxes $j]]
                    set boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
                    set merged 1
                    break
                }
            }
        }
    }
    return $boxes
}
# The box of a net's pins, empty when it has none.
proc eco_pin_box {net} {
    set box {}
    foreach iterm [$net getITerms] { set box [eco_union $box [eco_rect [$iterm getBBox]]] }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { set box [eco_union $box [eco_rect [$pin getBBox]]] }
    }
    return $box
}
# The box of a net's wire, empty when it has none.
proc eco_wire_box {net} {
    set box {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set box [eco_union $box [eco_rect [$path_shape cget -shape]]]
        }
    }
    return $box
}
# The index of the window that holds a box wholly, or -1.
proc eco_window_of {windows box} {
    for {set index 0} {$index < [llength $windows]} {incr index} {
        if {[eco_within $box [lindex $windows $index]]} { return $index }
    }
    return -1
}
# Origin and step of the global-routing grid, which the windows follow.
proc eco_gcell_step {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "eco: the database has no global-routing grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    if {[lindex $ys 1] - [lindex $ys 0] != $step} { error "eco: the global-routing grid is not square" }
    return [list [lindex $xs 0] [lindex $ys 0] $step]
}

# The router's DRC on a box writes a report, empty when it finds nothing, of
# three lines a marker; a missing report or a line that is not a marker's
# stops the session. Each marker is {type sources bbox}.
proc eco_read_markers {report} {
    if {![file exists $report]} { error "eco: no DRC report $report" }
    set channel [open $report]
    set text [string trimright [read $channel] \n]
    close $channel
    set lines [expr {$text eq "" ? {} : [split $text \n]}]
    if {[llength $lines] % 3 != 0} { error "eco: unparsed DRC report $report" }
    set markers {}
    foreach {type sources bbox} $lines {
        if {![regexp {^violation type: (.+)$} $type match type_name] ||
            ![regexp {^\s*srcs:(.*)$} $sources match source_list] ||
            ![regexp {^\s*bbox = (.+)$} $bbox match bbox_text]} {
            error "eco: unparsed marker in $report: $type / $sources / $bbox"
        }
        lappend markers [list $type_name [string trim $source_list] $bbox_text]
    }
    return $markers
}
proc eco_check_box {box report} {
    file delete $report
    drt::check_drc -box $box -output_file $report
    return [eco_read_markers $report]
}
