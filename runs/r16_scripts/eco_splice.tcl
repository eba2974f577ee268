# Trial script of run record r16, kept as its record. make does not run it; the
# flow routes the ECO over the whole block (flow/eco_route.tcl).
source flow/settings.tcl

# SPLICE
# The routed session (eco_route_changed.tcl) held every untouched net as
# special wiring. Here the wires of the nets that it routed are copied, op by
# op, into the placement session's database, which keeps every other net as
# it was.
read_db $flow_dir/5_3_eco_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $flow_dir/5_3_eco_routed_nets.odb
set routed_block [[$routed_db getChip] getBlock]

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

proc copy_wire {source target} {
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
    $encoder end
    return $ops
}

# The nets that the ECO changed have no wire here; those that a routing round
# gave back to the router lose their old one.
set channel [open $flow_dir/reports/eco_nets_routed.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set copied [dict create changed 0 marker 0]
foreach line $lines {
    if {[llength $line] != 2 || [lindex $line 1] ni {changed marker}} { error "eco splice: unparsed line in eco_nets_routed.txt: $line" }
    lassign $line name reason
    set source_net [$routed_block findNet $name]
    set target_net [$block findNet $name]
    if {$source_net eq "NULL" || $target_net eq "NULL"} { error "eco splice: net $name missing" }
    set source [$source_net getWire]
    if {$source eq "NULL"} { error "eco splice: net $name was not routed" }
    if {[$target_net getWire] ne "NULL"} {
        if {$reason eq "changed"} { error "eco splice: net $name still has its old wire" }
        odb::dbWire_destroy [$target_net getWire]
    }
    set target [odb::dbWire_create $target_net]
    copy_wire $source $target
    if {[wire_ops $source] ne [wire_ops $target]} {
        error "eco splice: the copy of net $name differs from its routed wire"
    }
    dict incr copied $reason
}
puts [format "eco splice: %d changed nets and %d nets at markers copied" [dict get $copied changed] [dict get $copied marker]]
set report [open $flow_dir/reports/eco_changes.txt a]
foreach line $lines {
    if {[lindex $line 1] eq "marker"} { puts $report "net     [lindex $line 0] (rerouted at a router marker)" }
}
close $report

# ANTENNAS
# The kit has no antenna diode, so repair could only reroute; a violation on
# the rerouted nets fails the stage.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
if {[check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]} {
    error "eco splice: antenna violations after the ECO route (reports/eco_antennas.rpt)"
}

write_db $flow_dir/5_3_eco.odb
