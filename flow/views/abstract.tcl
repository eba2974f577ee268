read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set raw $views/work/bandicoot_aln_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# OBSTRUCTIONS
# The bloated abstract closes every layer over the whole outline, the supply pins
# on M8 and M9 and the signal pins on M4 and M5 included. Signal routing stays
# closed on M1 to M7, with an opening of one track on each side of every
# signal pin so that the chip can reach it from outside. M8 and M9 hold only the
# supply straps, which are the pins, so they carry no obstruction.
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set openings {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set margin [$layer getPitch]
            dict lappend openings [$layer getName] [list \
                [expr {max([$box xMin] - $margin, [lindex $outline 0])}] \
                [expr {max([$box yMin] - $margin, [lindex $outline 1])}] \
                [expr {min([$box xMax] + $margin, [lindex $outline 2])}] \
                [expr {min([$box yMax] + $margin, [lindex $outline 3])}]]
        }
    }
}
dict for {layer boxes} $openings {
    if {$layer ni $closed_layers} { error "signal pins on $layer, which is not among $closed_layers" }
}

# The outline less the openings, as bands across one axis. Each band holds the
# stretches between openings, and equal neighbours are merged.
proc uncovered_bands {outline boxes axis} {
    if {$axis eq "y"} {
        lassign $outline x0 y0 x1 y1
        set outline [list $y0 $x0 $y1 $x1]
        set swapped {}
        foreach box $boxes {
            lassign $box a b c d
            lappend swapped [list $b $a $d $c]
        }
        set boxes $swapped
    }
    lassign $outline left bottom right top
    set cuts [list $left $right]
    foreach box $boxes { lappend cuts [lindex $box 0] [lindex $box 2] }
    set cuts [lsort -integer -unique $cuts]
    set bands {}
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        set spans {}
        foreach box $boxes {
            if {[lindex $box 0] < $to && [lindex $box 2] > $from} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set free {}
        set edge $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $edge} { lappend free [list $edge $low] }
            set edge [expr {max($edge, $high)}]
        }
        if {$edge < $top} { lappend free [list $edge $top] }
        if {[llength $bands] && [lindex $bands end 2] eq $free && [lindex $bands end 1] == $from} {
            lset bands end 1 $to
        } else {
            lappend bands [list $from $to $free]
        }
    }
    set rects {}
    foreach band $bands {
        lassign $band from to free
        foreach span $free {
            if {$axis eq "y"} {
                lappend rects [list [lindex $span 0] $from [lindex $span 1] $to]
            } else {
                lappend rects [list $from [lindex $span 0] $to [lindex $span 1]]
            }
        }
    }
    return $rects
}

set obstruction {}
foreach layer $closed_layers {
    set boxes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    set by_x [uncovered_bands $outline $boxes x]
    set by_y [uncovered_bands $outline $boxes y]
    set rects [expr {[llength $by_x] <= [llength $by_y] ? $by_x : $by_y}]
    set text "    LAYER $layer ;"
    foreach rect $rects {
        set microns {}
        foreach value $rect { lappend microns [format %.10g [expr {$value / double($dbu)}]] }
        append text "\n     RECT  [join $microns] ;"
    }
    dict set obstruction $layer $text
}

# REWRITE
# Layers other than the routing layers (the threshold implants) stay as written.
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set output {}
set section ""
set layer ""
set written {}
foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
        set section OBS
        lappend output $line
        continue
    }
    if {$section eq "OBS" && [regexp {^  END\s*$} $line]} {
        foreach layer $closed_layers {
            if {$layer ni $written} {
                lappend output [dict get $obstruction $layer]
                lappend written $layer
            }
        }
        set section ""
        lappend output $line
        continue
    }
    if {$section ne "OBS"} {
        lappend output $line
        continue
    }
    if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer in $closed_layers} {
            lappend output [dict get $obstruction $layer]
            lappend written $layer
        } elseif {$layer ni $supply_layers} {
            lappend output $line
        }
    } elseif {$layer ni $closed_layers && $layer ni $supply_layers} {
        lappend output $line
    }
}
if {[llength $written] != [llength $closed_layers]} {
    error "$raw: obstructions found on [lsort $written] only"
}

set channel [open $views/bandicoot_aln.lef w]
puts -nonewline $channel [join $output \n]
close $channel
dict for {layer boxes} $openings {
    puts "bandicoot_aln.lef: [llength $boxes] pin openings on $layer"
}
