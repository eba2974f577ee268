source flow/settings.tcl
source flow/eco_common.tcl

# SPLICE AND CHECK OF THE ECO WINDOWS
# The routed wires of each window (eco_window.tcl) are copied, op by op, into
# the placed ECO (eco_place.tcl), which keeps every other net as it was. The
# router's own DRC then looks at each window before and after the copy: a
# marker after it that was not there before sends the stage to the whole-block
# route (eco_route.tcl), as does an antenna violation.
read_db $flow_dir/5_3_eco_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set windows {}
set channel [open $flow_dir/reports/eco_windows.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 6} { error "eco splice: unparsed line in eco_windows.txt: $line" }
    lappend windows [lindex $line 0] [lrange $line 1 4]
}
close $channel

# The markers of each window before the copy come from eco_place.tcl, which
# checked the placed ECO in a session of its own: the router's DRC keeps the
# design that it read at its first call, so a check after the copy in a
# session that had checked before would still see the old wires (run record r19).
set half [expr {$dbu / 2}]
set before [dict create]
foreach {index window} $windows {
    foreach marker [eco_read_markers $flow_dir/reports/eco_window_${index}_before.rpt] {
        dict set before $marker 1
    }
}

proc copy_object {kind object} {
    global block tech
    switch -- $kind {
        layer { set copy [$tech findLayer [$object getName]] }
        tech_via { set copy [$tech findVia [$object getName]] }
        via {
            set copy [$block findVia [$object getName]]
            if {$copy eq "NULL"} { set copy [odb::dbVia_copy $block $object] }
        }
        rule { set copy [$block findNonDefaultRule [$object getName]] }
        iterm { set copy [$block findITerm [$object getName]] }
        bterm { set copy [$block findBTerm [$object getName]] }
    }
    if {$copy eq "NULL"} { error "eco splice: no $kind [$object getName] in the placed database" }
    return $copy
}

# The decoder gives each path's start, its points, vias, patches and pin
# connections; a path's rule, when it has one, follows as the next op.
proc next_rule {decoder} {
    if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        return [copy_object rule [$decoder getRule]]
    }
    return ""
}

# A wire as the decoder reads it, op by op, with layers, vias, rules and pins
# by name, the patches' offsets and the shapes that the path iterator gives
# (which leaves the patches out): a copy must give the same list.
proc wire_ops {wire} {
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
        $odb::dbWireDecoder_PATH {
            lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
            lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } $odb::dbWireDecoder_SHORT {
            lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]]
        } $odb::dbWireDecoder_RULE {
            lappend ops [list rule [[$decoder getRule] getName]]
        } $odb::dbWireDecoder_POINT {
            lappend ops [list point {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
            lappend ops [list point {*}[$decoder getPoint_ext]]
        } $odb::dbWireDecoder_TECH_VIA {
            lappend ops [list tech_via [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_VIA {
            lappend ops [list via [[$decoder getVia] getName]]
        } $odb::dbWireDecoder_RECT {
            set index [$decoder getJunctionId]
            lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        } $odb::dbWireDecoder_ITERM {
            lappend ops [list iterm [[$decoder getITerm] getName]]
        } $odb::dbWireDecoder_BTERM {
            lappend ops [list bterm [[$decoder getBTerm] getName]]
        } default {
            lappend ops [list op $op]
        }
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend ops [list shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $ops
}

proc copy_wire {source target {patches {}}} {
    global tech
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin $target
    set junctions [dict create]
    set ops 0
    while {1} {
        set op [$decoder next]
        incr ops
        switch -- $op \
        $odb::dbWireDecoder_END_DECODE {
            break
        } $odb::dbWireDecoder_PATH {
            set layer [copy_object layer [$decoder getLayer]]
            set type [$decoder getWireType]
            set rule [next_rule $decoder]
            if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
        } $odb::dbWireDecoder_JUNCTION {
            set junction [dict get $junctions [$decoder getJunctionValue]]
            set type [$decoder getWireType]
            set rule [next_rule $decoder]
            if {$rule eq ""} { $encoder newPath $junction $type } else { $encoder newPath $junction $type $rule }
        } $odb::dbWireDecoder_SHORT {
            set junction [dict get $junctions [$decoder getJunctionValue]]
            set layer [copy_object layer [$decoder getLayer]]
            set type [$decoder getWireType]
            set rule [next_rule $decoder]
            if {$rule eq ""} {
                $encoder newPathShort $junction $layer $type
            } else {
                $encoder newPathShort $junction $layer $type $rule
            }
        } $odb::dbWireDecoder_POINT {
            lassign [$decoder getPoint] x y
            dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        } $odb::dbWireDecoder_POINT_EXT {
            lassign [$decoder getPoint_ext] x y ext
            dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
        } $odb::dbWireDecoder_TECH_VIA {
            dict set junctions [$decoder getJunctionId] [$encoder addTechVia [copy_object tech_via [$decoder getTechVia]]]
        } $odb::dbWireDecoder_VIA {
            dict set junctions [$decoder getJunctionId] [$encoder addVia [copy_object via [$decoder getVia]]]
        } $odb::dbWireDecoder_RECT {
            # The decoder's getRect takes references, which Tcl cannot pass;
            # the patch's four offsets are the op's data and its operands.
            set index [$decoder getJunctionId]
            $encoder addRect [$source getData $index] [$source getData [expr {$index + 1}]] \
                [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]
        } $odb::dbWireDecoder_ITERM {
            $encoder addITerm [copy_object iterm [$decoder getITerm]]
        } $odb::dbWireDecoder_BTERM {
            $encoder addBTerm [copy_object bterm [$decoder getBTerm]]
        } default {
            error "eco splice: wire op $op of [[$source getNet] getName] is not copied"
        }
    }
    foreach patch $patches {
        lassign $patch layer type x y x0 y0 x1 y1
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        $encoder addRect $x0 $y0 $x1 $y1
    }
    $encoder end
    return $ops
}

# Patches of a wire as {layer type x y x0 y0 x1 y1}: each rectangle op with the
# point and layer that it hangs on.
proc wire_patches {wire} {
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set layer ""
    set type ""
    set x ""
    set y ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
        $odb::dbWireDecoder_PATH {
            set layer [[$decoder getLayer] getName]
            set type [$decoder getWireType]
        } $odb::dbWireDecoder_JUNCTION {
            lassign [dict get $points [$decoder getJunctionValue]] layer x y
            set type [$decoder getWireType]
        } $odb::dbWireDecoder_SHORT {
            lassign [dict get $points [$decoder getJunctionValue]] unused x y
            set layer [[$decoder getLayer] getName]
            set type [$decoder getWireType]
        } $odb::dbWireDecoder_POINT {
            lassign [$decoder getPoint] x y
            dict set points [$decoder getJunctionId] [list $layer $x $y]
        } $odb::dbWireDecoder_POINT_EXT {
            lassign [$decoder getPoint_ext] x y
            dict set points [$decoder getJunctionId] [list $layer $x $y]
        } $odb::dbWireDecoder_TECH_VIA {
            set via [$decoder getTechVia]
            set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            dict set points [$decoder getJunctionId] [list $layer $x $y]
        } $odb::dbWireDecoder_VIA {
            set via [$decoder getVia]
            set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            dict set points [$decoder getJunctionId] [list $layer $x $y]
        } $odb::dbWireDecoder_RECT {
            set index [$decoder getJunctionId]
            lappend patches [list $layer $type $x $y [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    return $patches
}
proc patch_box {patch} {
    lassign $patch layer type x y x0 y0 x1 y1
    list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}
# A wire's shapes, without its patches, as {layer-or-via x0 y0 x1 y1}.
proc wire_shapes {wire} {
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# COPY
set copied 0
set rerouted {}
set held_patches {}
set held_changes {}
foreach {index window} $windows {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $flow_dir/5_3_eco_window_$index.odb
    set routed_block [[$routed_db getChip] getBlock]
    set channel [open $flow_dir/reports/eco_window_$index.txt]
    set routed_names [dict create]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name kind
        dict set routed_names $name 1
        set source_net [$routed_block findNet $name]
        set target_net [$block findNet $name]
        if {$source_net eq "NULL" || $target_net eq "NULL"} { error "eco splice: net $name missing" }
        set source [$source_net getWire]
        if {$source eq "NULL"} {
            if {[llength [$target_net getITerms]] + [llength [$target_net getBTerms]] > 1} {
                error "eco splice: net $name was not routed"
            }
            continue
        }
        if {[$target_net getWire] ne "NULL"} {
            if {$kind eq "changed"} { error "eco splice: changed net $name still has its old wire" }
            odb::dbWire_destroy [$target_net getWire]
        }
        set target [odb::dbWire_create $target_net]
        copy_wire $source $target
        if {[wire_ops $source] ne [wire_ops $target]} {
            error "eco splice: the copy of net $name differs from its routed wire"
        }
        incr copied
        if {$kind eq "local"} { lappend rerouted "$name $index" }
    }
    close $channel

    # The window's router also mends markers by patches on held nets (a
    # corner against net4342 in run record r19), which must come along. Any
    # other change to a held wire inside the window sends the stage to the
    # whole-block route.
    set die [$routed_block getDieArea]
    set die_box [eco_rect $die]
    foreach source_net [$routed_block getNets] {
        if {[$source_net isSpecial] || [dict exists $routed_names [$source_net getName]]} continue
        set source [$source_net getWire]
        if {$source eq "NULL"} continue
        set target_net [$block findNet [$source_net getName]]
        if {$target_net eq "NULL" || [$target_net getWire] eq "NULL"} { error "eco splice: held net [$source_net getName] missing" }
        set old [$target_net getWire]
        set old_patches [dict create]
        foreach patch [wire_patches $old] { dict set old_patches [list [lindex $patch 0] {*}[patch_box $patch]] 1 }
        set patches {}
        foreach patch [wire_patches $source] {
            set key [list [lindex $patch 0] {*}[patch_box $patch]]
            if {![dict exists $old_patches $key] && [eco_within [patch_box $patch] $die_box]} { lappend patches $patch }
        }
        set old_shapes [dict create]
        foreach shape [wire_shapes $old] { dict set old_shapes $shape 1 }
        foreach shape [wire_shapes $source] {
            if {![dict exists $old_shapes $shape] && [eco_within [lrange $shape 1 4] $die_box]} {
                lappend held_changes "[$source_net getName] [join $shape { }]"
            }
        }
        if {$patches eq {}} continue
        set backup [odb::dbWire_create $block]
        $backup append $old
        odb::dbWire_destroy $old
        copy_wire $backup [odb::dbWire_create $target_net] $patches
        odb::dbWire_destroy $backup
        foreach patch $patches { lappend held_patches "[$source_net getName] [join $patch { }]" }
    }
    odb::dbDatabase_destroy $routed_db
}
puts "eco splice: [llength $held_patches] patches on held nets copied, [llength $held_changes] other changes to held wires"

write_db $flow_dir/5_3_eco_spliced.odb

# CHECK
set new {}
set kept 0
set unconfirmed {}
foreach {index window} $windows {
    foreach marker [eco_check_box [eco_grow $window $half] $flow_dir/reports/eco_window_${index}_after.rpt] {
        if {[dict exists $before $marker]} { incr kept } else { lappend new [list $index {*}$marker] }
    }
}

# The router's DRC gives some markers in a window's box that it does not give
# in a box of 2 um around the same spot (seven of eight in run record r19,
# none of which sign-off flagged), so each new marker is checked again in a box
# of its own and counts only if the same pair or net is marked there.
set confirmed {}
set count 0
foreach marker $new {
    lassign $marker index type_name source_list bbox_text
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $bbox_text match x0 y0 x1 y1 layer]} {
        error "eco splice: unparsed marker box $bbox_text"
    }
    set box [eco_grow [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $dbu]
    set found 0
    foreach again [eco_check_box $box $flow_dir/reports/eco_recheck_$count.rpt] {
        if {[lindex $again 0] eq $type_name && [lindex $again 1] eq $source_list} { set found 1 }
    }
    if {$found} { lappend confirmed $marker } else { lappend unconfirmed $marker }
    incr count
}
set new $confirmed
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set antennas [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]

set report [open $flow_dir/reports/eco_check.txt w]
puts $report "windows [expr {[llength $windows] / 2}], wires copied $copied, patches on held nets [llength $held_patches], other changes to held wires [llength $held_changes], router markers kept from before $kept, new [llength $new], new but not marked again in a box of their own [llength $unconfirmed], antenna violations $antennas"
foreach patch $held_patches { puts $report "patch: $patch" }
foreach change $held_changes { puts $report "held wire changed: $change" }
foreach marker $new { puts $report "new: [join $marker { | }]" }
foreach marker $unconfirmed { puts $report "not marked again: [join $marker { | }]" }
close $report
set report [open $flow_dir/reports/eco_changes.txt a]
foreach entry $rerouted { puts $report "net     [lindex $entry 0] (rerouted, wholly in window [lindex $entry 1])" }
close $report
set status [open $flow_dir/reports/eco_route_status.txt w]
if {[llength $new] > 0 || $antennas || [llength $held_changes] > 0} {
    puts $status "whole-block: [llength $new] new router markers, $antennas antenna violations and [llength $held_changes] changes to held wires in the windows"
} else {
    puts $status "windows routed"
    write_db $flow_dir/5_3_eco.odb
}
close $status
puts [format "eco splice: %d wires copied, %d router markers as before, %d new, %d antenna violations" \
    $copied $kept [llength $new] $antennas]
