source flow/settings.tcl
source flow/netlist_trace.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_1_floorplan.odb"}]
puts "checking $checked_db against the floorplan in $floorplan_db"

set passed 0
set failed 0
proc report_check {name ok detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $checked_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set start_core [$start_block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
report_check "starting utilization" [expr {abs($start_utilization - $utilization) <= 0.005}] \
    [format "%.2f%% (cells %.1f and macros %.1f over %.1f um2), target %.0f%%" \
        [expr {100 * $start_utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]

set ratio [expr {double([$start_core dx]) / [$start_core dy]}]
report_check "aspect ratio" [expr {abs($ratio / $aspect_ratio - 1) <= 0.05}] \
    [format "%.3f:1 (%.3f x %.3f um), target %.1f:1" $ratio [microns [$start_core dx]] [microns [$start_core dy]] $aspect_ratio]

set same [expr {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin] && [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]}]
report_check "core outline" $same [format "%.3f %.3f %.3f %.3f um" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note: the checked database fills %.1f%% of the core with cells, taps and macros" [expr {100 * $placed_area / $core_area}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set unplaced [lmap inst $macros { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [$inst getName]} }]
set planned 0
foreach column $macro_columns { incr planned [expr {[lindex $column 3] eq "pair" ? 4 : 2}] }
report_check "macros fixed" [expr {[llength $macros] == $planned && ![llength $unplaced]}] \
    "[llength $macros] of $planned planned macros, not fixed: [expr {[llength $unplaced] ? $unplaced : {none}}]"

set loose {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} { lappend loose [$inst getName] }
}
report_check "macros flush north or south" [expr {![llength $loose]}] [expr {[llength $loose] ? "off the edges: $loose" : "all on the core's north or south edge"}]

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            lappend intruders "row [$row getName] at [$inst getName]"
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            lappend intruders "[$other getName] at [$inst getName]"
        }
    }
}
report_check "macro keep-outs" [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] inside a ${macro_halo} um halo, first: [lindex $intruders 0]" : "no row or cell within $macro_halo um of a macro"}]

# Pin edge of a placed macro: the side that holds the centre of its signal pins.
proc pin_edge {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set column_spans {}
foreach column $macro_columns {
    lassign $column master_name path fraction facing
    set insts [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master_name && [string match *$path* [$inst getName]] ? $inst : [continue]} }]
    set problems {}
    set channels {}
    set x_min {}
    set x_max {}
    foreach inst $insts {
        lappend x_min [[$inst getBBox] xMin]
        lappend x_max [[$inst getBBox] xMax]
    }
    lappend column_spans [list $master_name [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::max {*}$x_max]]
    foreach edge {north south} {
        set row_insts [lmap inst $insts { expr {(($edge eq "north") == ([[$inst getBBox] yMax] == [$core yMax])) ? $inst : [continue]} }]
        set row_insts [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row_insts]
        if {$facing eq "pair"} {
            if {[llength $row_insts] != 2} { lappend problems "$edge row holds [llength $row_insts]"; continue }
            lassign $row_insts west east
            set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            lappend channels [format "%s %.2f um" $edge $channel]
            if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} { lappend problems "$edge pair does not face its channel" }
            if {$channel < [dict get $channel_width $master_name] - 0.5} { lappend problems [format "%s channel %.2f um" $edge $channel] }
        } else {
            if {[llength $row_insts] != 1} { lappend problems "$edge row holds [llength $row_insts]"; continue }
            if {[pin_edge [lindex $row_insts 0]] ne "east"} { lappend problems "$edge macro does not face east" }
        }
    }
    report_check "macro orientation $master_name" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : [expr {$facing eq "pair" ? "pin edges face their channel ([join $channels {, }])" : "pin edges face east"}]}]
}
set order_ok 1
for {set i 1} {$i < [llength $column_spans]} {incr i} {
    if {[lindex $column_spans $i 1] <= [lindex $column_spans [expr {$i - 1}] 2]} { set order_ok 0 }
}
report_check "macro columns west to east" $order_ok [join [lmap span $column_spans { format "%s %.1f-%.1f" [lindex $span 0] [microns [lindex $span 1]] [microns [lindex $span 2]] }] ", "]

# PINS
proc bterm_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}

foreach {edge patterns} $pin_edges {
    set names {}
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} continue
            lappend names [$bterm getName]
            if {![llength [$bterm getBPins]] || [bterm_edge $bterm] ne $edge} { lappend wrong [$bterm getName] }
            if {$edge eq "top" && ![llength $wrong]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set offset [microns [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]]
                if {abs($offset) > $top_pin_span / 2} { lappend wrong "[$bterm getName] [format %.2f $offset] um off centre" }
            }
        }
    }
    report_check "pins $edge" [expr {[llength $names] && ![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] of [llength $names] misplaced, first: [lindex $wrong 0]" : "[llength $names] pins ($patterns)"}]
}

# SCAN CHAINS
# The scan inputs that a net reaches, and whether it reaches the given output port.
proc scan_reach {net port} {
    set found {}
    set reached 0
    if {$net eq "NULL"} { return [list $found $reached] }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { set reached 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                lassign [scan_reach [$output getNet] $port] more more_reached
                lappend found {*}$more
                if {$more_reached} { set reached 1 }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        }
    }
    return [list $found $reached]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_count [expr {$main_chains + $apb_chains}]
set on_chains 0
set seen [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set domain [expr {$index < $main_chains ? "clk" : "apb_pclk"}]
    set problems {}
    set length 0
    set last ""
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    while 1 {
        lassign [scan_reach $net scan_out\[$index\]] next reached
        if {$reached && ![llength $next]} break
        if {[llength $next] != 1 || $reached} {
            lappend problems "after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}] the chain splits or ends early"
            break
        }
        set last [lindex $next 0]
        if {[dict exists $seen [$last getName]]} { lappend problems "[$last getName] is on two chains"; break }
        dict set seen [$last getName] $index
        if {[clock_domain $last] ne $domain} { lappend problems "[$last getName] is clocked by '[clock_domain $last]'" }
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$last eq ""} {
        lappend problems "no flop between the ports"
    } elseif {[is_first_stage $last $domain]} {
        lappend problems "ends on the synchronizer first stage [$last getName]"
    }
    if {$length >= $max_chain_length} { lappend problems "the limit is under $max_chain_length" }
    incr on_chains $length
    lappend lengths $length
    set summary "$domain, $length flops, ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
    report_check "scan chain $index" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "$summary: [join $problems {, }]" : $summary}]
}
report_check "scan coverage" [expr {$on_chains == $scan_flops && $scan_flops > 0}] \
    "$on_chains of $scan_flops scan flops on $chain_count chains (lengths [join $lengths { }])"

# ROUTING LAYERS
lassign [lmap name $signal_layers { [[$block getTech] findLayer $name] getRoutingLevel }] lowest highest
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} { lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
# A path that starts on a pin's M1 and climbs at once through a via holds one
# point on M1 and no wire there, so a layer counts only where a wire runs
# between two points on it, or where a patch lies on it.
set wired 0
set wire_layers [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr wired
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} continue
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} { dict set wire_layers [$layer getName] [$layer getRoutingLevel] }
            set last $point
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            dict set wire_layers [$layer getName] [$layer getRoutingLevel]
        }
    }
}
dict for {name level} $wire_layers {
    if {$level < $lowest || $level > $highest} { lappend wrong "signal wiring on $name" }
}
report_check "signal layers" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] outside [join $signal_layers -], first: [lindex $wrong 0]" : "pins and $wired routed nets within [join $signal_layers -]"}]

foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $layers} { lappend layers [[$box getTechLayer] getName] }
            }
        }
    }
    report_check "supply pins $supply" [expr {[lsort $layers] eq [lsort $supply_pin_layers]}] \
        "on [expr {[llength $layers] ? [join [lsort $layers] { }] : {no layer}}], plan [join $supply_pin_layers { }]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
