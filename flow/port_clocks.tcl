# PORT REGISTER CLOCKS
# The port budgets count from the registers' mean clock arrival, and the
# specification holds every register on a port path of clk within 30 ps of that
# mean at SS and FF on the routed block (Clock trees); sign-off's clocks check
# holds them within 50 ps. The tree stage, the global-route stage and the stage
# after the ECO each tune the leaves that carry such registers, the later stages
# on their better parasitics:
# - A leaf buffer whose port registers arrive late is fed from a net higher up
#   its own branch, below the same clock gate, through a BUFx4 beside that net's
#   driver, so that the new wire loads the BUFx4 and not the branch.
# - A chain of delay cells beside the leaf buffer makes up the rest, and alone
#   delays a leaf that is early.
# - Each choice is timed in the session: the nets that it changes are estimated
#   from placement, and every other net keeps the parasitics that the session
#   has (placed estimate, global routes, or the extracted wires after the ECO).
#   The wire and load that a choice adds are thus in its arrival.
# - The choice whose port registers land nearest the mean wins; the fewest
#   cells break a tie within a picosecond.
# Callers set ::port_clock_tag (unique names for each stage) and may set
# ::port_clock_guard to a procedure that vetoes a shift of a leaf buffer's or a
# clock gate's arrival (its arguments: the cell and the shift in ps).

set port_clock_delay_cell BUFx2_ASAP7_75t_L
set port_clock_tap_cell BUFx4_ASAP7_75t_L
set port_clock_levels 3         ;# nets up the branch that may feed a late leaf
set port_clock_max_stages 4     ;# delay cells beside a leaf buffer
set port_clock_guard ""
# A choice is scored by its registers' distance from the mean, plus these for
# each level up the branch and each cell, so that taps stay low in the tree,
# and a net feeds a few taps at most: taps heaped at a driver of the upper
# tree spread in legalization and load it with their wires.
set port_clock_level_cost 2.0   ;# ps
set port_clock_cell_cost 0.5    ;# ps
set port_clock_taps_per_net 3
# A change must gain this much over keeping the node as it is, so that a
# node near the tolerance is not moved to and fro between rounds by the
# estimate's error (the delay cells come in steps of about 20 ps).
set port_clock_change_cost 4.0  ;# ps

proc pc_block {} { return [ord::get_db_block] }

# Late arrival at a register's clock pin, in ps.
proc pc_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Registers of clk: sequential cells other than clock gates whose CLK pin
# carries clk alone.
proc pc_registers {} {
    set registers {}
    foreach inst [[pc_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }] ne "clk"} continue
        lappend registers $inst
    }
    return $registers
}

proc pc_mean {registers} {
    set sum 0.0
    foreach inst $registers { set sum [expr {$sum + [pc_arrival $inst]}] }
    return [expr {$sum / [llength $registers]}]
}

# Registers of clk on paths from data inputs and to outputs, and the first
# flop of each scan chain (its scan_in reaches SI only in shift, which the
# session's SDC holds off). The value is 1 for a px_* or pose_* register.
proc pc_port_registers {registers} {
    set block [pc_block]
    set clocked [dict create]
    foreach inst $registers { dict set clocked $inst 1 }
    set found [dict create]
    set skip {clk apb_pclk rst_n apb_presetn scan_en test_mode}
    set inputs [lmap port [get_ports * -filter "direction == input"] { expr {[get_name $port] in $skip ? [continue] : $port} }]
    foreach path_end [find_timing_paths -from $inputs -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [[$path_end pin] instance]
        if {$inst eq "NULL"} continue
        set inst [sta::sta_to_db_inst $inst]
        set port [get_full_name [lindex [[$path_end path] pins] 0]]
        dict set found $inst [expr {[dict exists $found $inst] && [dict get $found $inst] || [string match {p[xo]*} $port]}]
    }
    foreach path_end [find_timing_paths -to [get_ports * -filter "direction == output"] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set port [get_full_name [$path_end pin]]
        foreach pin [[$path_end path] pins] {
            if {[string match */CLK [get_full_name $pin]]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set found $inst [expr {[dict exists $found $inst] && [dict get $found $inst] || [string match {p[xo]*} $port]}]
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $found $inst]} {
                    dict set found $inst 0
                }
            }
        }
    }
    return [dict filter $found script {inst stream} { dict exists $clocked $inst }]
}

# The timer's net for a database net.
proc pc_sta_net {net} {
    set iterm [lindex [$net getITerms] 0]
    return [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
proc pc_estimate {nets} {
    foreach net [lsort -unique $nets] {
        if {[catch {$net getITermCount} count] || $count == 0} continue
        est::estimate_parasitic_net [pc_sta_net $net]
    }
}

proc pc_is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }
proc pc_is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
# The clock input of a leaf buffer or a clock gate.
proc pc_input {node} { return [$node findITerm [expr {[pc_is_gate $node] ? "CLK" : "A"}]] }
proc pc_is_own {inst} { return [string match clkport_* [$inst getName]] }

# The net that fed a leaf buffer before any tuning, kept on the leaf buffer as
# a property when it is first tuned.
proc pc_original_feed {leaf} {
    set property [odb::dbStringProperty_find $leaf port_clock_feed]
    if {$property ne "NULL"} { return [[pc_block] findNet [$property getValue]] }
    return [[pc_input $leaf] getNet]
}
proc pc_keep_feed {leaf} {
    if {[odb::dbStringProperty_find $leaf port_clock_feed] eq "NULL"} {
        odb::dbStringProperty_create $leaf port_clock_feed [[[pc_input $leaf] getNet] getName]
    }
}

# The clock gate above a register, or "" on the free-running tree.
proc pc_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set node [$driver getInst]
        if {[pc_is_gate $node]} { return $node }
        if {![pc_is_buffer $node]} { return "" }
        set net [[$node findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# Nets up the branch from a leaf's original feed: each one's driver is a
# buffer of the tree, and the last may be driven by a clock gate. A net with a
# port on it is never taken.
proc pc_ancestors {feed} {
    global port_clock_levels
    set nets [list $feed]
    set net $feed
    while {[llength $nets] <= $port_clock_levels} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![pc_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || [$net getBTermCount] > 0} break
        lappend nets $net
    }
    return $nets
}

# A chain from feed to the leaf buffer's input: a tap buffer beside the feed's
# driver when the feed lies up the branch, then stages delay cells beside the
# leaf buffer. Returns the cells and nets that it made.
proc pc_build {leaf feed tapped stages label} {
    global port_clock_delay_cell port_clock_tap_cell
    set block [pc_block]
    set db [ord::get_db]
    set made {}
    set net $feed
    lassign [$leaf getLocation] leaf_x leaf_y
    set cells {}
    if {$tapped} {
        lassign [[[$feed getFirstOutput] getInst] getLocation] x y
        lappend cells [list $port_clock_tap_cell tap $x $y]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        lappend cells [list $port_clock_delay_cell $stage $leaf_x $leaf_y]
    }
    foreach cell $cells {
        lassign $cell master suffix x y
        set inst [odb::dbInst_create $block [$db findMaster $master] clkport_${label}_$suffix]
        set out [odb::dbNet_create $block clkport_${label}_${suffix}_net]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend made $inst $out
        set net $out
    }
    set input [pc_input $leaf]
    $input disconnect
    $input connect $net
    return $made
}

# Removes a chain that pc_build made and feeds the leaf buffer from net.
proc pc_unbuild {leaf made net} {
    set input [pc_input $leaf]
    $input disconnect
    $input connect $net
    foreach {inst out} $made {
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}

# The own cells that feed only this leaf buffer, as pairs of cell and output
# net, from the top; a tap that feeds other leaves too is not among them.
proc pc_existing_chain {leaf} {
    set chain {}
    set net [[pc_input $leaf] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![pc_is_own [$driver getInst]] || [$net getITermCount] > 2} break
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst $net]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Taps of this file on a net, other than one that feeds only this leaf.
proc pc_taps {net leaf} {
    set own [lmap {inst out} [pc_existing_chain $leaf] { set inst }]
    set taps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkport_*_tap [$inst getName]] && $inst ni $own} { lappend taps $inst }
    }
    return $taps
}

proc pc_nets {names} {
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[pc_block] findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Own cells whose output drives nothing go, with their nets; returns the names
# of the nets that fed them.
proc pc_remove_idle {} {
    set fed {}
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[pc_block] getInsts] {
            if {![pc_is_own $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [$out getITermCount] > 1} continue
            set in [[$inst findITerm A] getNet]
            if {$in ne "NULL"} { lappend fed [$in getName] }
            foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            set removed 1
        }
    }
    return $fed
}

# Offsets from the mean of every port register, by name, on the session's
# parasitics.
proc pc_offsets {} {
    set registers [pc_registers]
    set mean [pc_mean $registers]
    set offsets [dict create]
    foreach inst [dict keys [pc_port_registers $registers]] {
        dict set offsets [$inst getName] [expr {[pc_arrival $inst] - $mean}]
    }
    return $offsets
}

# Choices are timed on the placed estimate of every net. A later stage first
# takes each port register's offset on its better parasitics, then estimates
# from placement, and keeps the difference as that register's bias, so that a
# choice counts as the placed estimate's change added to the better offset.
proc pc_set_bias {better} {
    set placed [pc_offsets]
    set ::port_clock_bias [dict create]
    dict for {name offset} $better {
        if {[dict exists $placed $name]} { dict set ::port_clock_bias $name [expr {$offset - [dict get $placed $name]}] }
    }
}
set port_clock_bias [dict create]

proc pc_leaf_offset {insts mean} {
    set worst 0.0
    foreach inst $insts {
        set offset [expr {[pc_arrival $inst] - $mean}]
        if {[dict exists $::port_clock_bias [$inst getName]]} {
            set offset [expr {$offset + [dict get $::port_clock_bias [$inst getName]]}]
        }
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# Tunes every leaf whose port registers lie more than tolerance from the mean.
# Returns the nets that changed.
proc tune_port_clocks {tolerance} {
    global port_clock_tag port_clock_max_stages port_clock_guard port_clock_level_cost port_clock_cell_cost port_clock_taps_per_net \
        port_clock_change_cost port_clock_levels
    set registers [pc_registers]
    set mean [pc_mean $registers]
    set ports [pc_port_registers $registers]
    # Nodes: the clock gates above port registers, whose whole branch moves,
    # then the leaf buffers.
    set gates [dict create]
    set leaves [dict create]
    dict for {inst stream} $ports {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![pc_is_buffer [$driver getInst]]} continue
        dict lappend leaves [$driver getInst] $inst
        set gate [pc_gate_of $inst]
        if {$gate ne ""} { dict lappend gates $gate $inst }
    }
    set worst 0.0
    dict for {leaf insts} $leaves {
        set offset [pc_leaf_offset $insts $mean]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    puts [format "port clocks %s: %d clk registers, mean %.1f ps; %d port registers on %d leaves below %d clock gates, worst %+.1f ps" \
        $port_clock_tag [llength $registers] $mean [dict size $ports] [dict size $leaves] [dict size $gates] $worst]
    set changed {}
    set index 0
    foreach {leaf insts} [concat $gates [list phase leaves] $leaves] {
        if {$leaf eq "phase"} {
            set mean [pc_mean $registers]
            continue
        }
        set gate [pc_is_gate $leaf]
        incr index
        set offset [pc_leaf_offset $insts $mean]
        if {abs($offset) <= $tolerance} continue
        set leaf_name [$leaf getName]
        set current [[pc_input $leaf] getNet]
        set existing [pc_existing_chain $leaf]
        set feed [pc_original_feed $leaf]
        set ancestors [pc_ancestors $feed]
        set best [list $offset 0 keep 0 [expr {abs($offset) - $port_clock_change_cost}] 0]
        set label ${port_clock_tag}_${index}
        for {set level 0} {$level < [llength $ancestors]} {incr level} {
            set source [lindex $ancestors $level]
            # A chain beside the leaf delays it only, and a tap up the branch
            # is worth a try only for a late leaf. A leaf may join a tap that
            # another leaf made, or make one while the net has few.
            if {$level > 0 && $offset < 0} break
            set options {}
            if {$level == 0} {
                lappend options [list $source 0 1]
            } else {
                # A clock gate may also take the net up its branch directly,
                # which skips the tree's delay buffers before it.
                if {$gate} { lappend options [list $source 0 0] }
                foreach tap [pc_taps $source $leaf] { lappend options [list [[$tap findITerm Y] getNet] 0 0] }
                if {[llength [pc_taps $source $leaf]] < $port_clock_taps_per_net} { lappend options [list $source 1 0] }
            }
            foreach option $options {
                lassign $option feed_net tapped first
                set previous ""
                for {set stages $first} {$stages <= $port_clock_max_stages} {incr stages} {
                    set made [pc_build $leaf $feed_net $tapped $stages $label]
                    set touched [list $feed_net $current]
                    foreach {inst out} $made { lappend touched $out }
                    pc_estimate $touched
                    set moved [pc_leaf_offset $insts $mean]
                    pc_unbuild $leaf $made $current
                    pc_estimate [list $feed_net $current]
                    set cells [expr {$stages + $tapped}]
                    set score [expr {abs($moved) + $port_clock_level_cost * $level + $port_clock_cell_cost * $cells}]
                    set allowed [expr {$port_clock_guard eq "" || [$port_clock_guard $leaf [expr {$moved - $offset}]]}]
                    if {[info exists ::env(PORT_CLOCK_DEBUG)]} {
                        puts [format "  candidate %s level %d from %s tap %d stages %d: %+.1f ps, allowed %d" \
                            [$leaf getName] $level [$feed_net getName] $tapped $stages $moved $allowed]
                    }
                    if {$allowed && $score < [lindex $best 4]} {
                        set best [list $moved $level $feed_net $stages $score $tapped]
                    }
                    # Each further stage only delays more.
                    if {$moved > $tolerance || ($previous ne "" && abs($moved) > abs($previous))} break
                    set previous $moved
                }
            }
        }
        lassign $best moved level source stages score tapped
        if {$source eq "keep"} {
            puts [format "port clocks %s: %s %s %+.1f ps (%d port registers), kept" $port_clock_tag \
                [expr {$gate ? "gate" : "leaf"}] $leaf_name $offset [llength $insts]]
            continue
        }
        # The leaf's old chain goes and the chosen one is built.
        pc_keep_feed $leaf
        set input [pc_input $leaf]
        $input disconnect
        $input connect $feed
        lappend changed [$current getName]
        if {[llength $existing]} { lappend changed [[[[lindex $existing 0] findITerm A] getNet] getName] }
        foreach {inst out} $existing {
            foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
        set made [pc_build $leaf $source $tapped $stages $label]
        lappend changed [$source getName] [$feed getName]
        foreach {inst out} $made { lappend changed [$out getName] }
        lappend changed {*}[pc_remove_idle]
        pc_estimate [pc_nets $changed]
        puts [format "port clocks %s: %s %s %+.1f ps (%d port registers), fed from %s%s with %d delay cells, now %+.1f ps" \
            $port_clock_tag [expr {$gate ? "gate" : "leaf"}] $leaf_name $offset [llength $insts] [$source getName] [expr {$tapped ? " through a new tap" : ""}] $stages \
            [pc_leaf_offset $insts $mean]]
    }
    set worst 0.0
    set mean [pc_mean $registers]
    dict for {leaf insts} $leaves {
        set offset [pc_leaf_offset $insts $mean]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    puts [format "port clocks %s: mean %.1f ps, worst port register %+.1f ps" $port_clock_tag $mean $worst]
    return [pc_nets $changed]
}

# For the log: the worst port register from the mean at SS and, with
# verbose set, every one beyond 10 ps.
proc pc_report {{verbose 0}} {
    global port_clock_tag
    set registers [pc_registers]
    set mean [pc_mean $registers]
    set worst 0.0
    set worst_name ""
    foreach inst [dict keys [pc_port_registers $registers]] {
        set offset [expr {[pc_arrival $inst] - $mean}]
        if {$verbose && abs($offset) > 10.0} {
            puts [format "port clocks %s: %s %+.1f ps (leaf %s)" $port_clock_tag [$inst getName] $offset \
                [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name [$inst getName]
        }
    }
    puts [format "port clocks %s: mean %.1f ps, worst port register %s %+.1f ps" $port_clock_tag $mean $worst_name $worst]
}

# The registers below a leaf buffer or a clock gate.
proc pc_registers_below {node} {
    set found {}
    set nets [list [[$node findITerm [expr {[pc_is_gate $node] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[pc_is_buffer $inst] || [pc_is_gate $inst]} {
                lappend nets [[$inst findITerm [expr {[pc_is_gate $inst] ? "GCLK" : "Y"}]] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found $inst
            }
        }
    }
    return $found
}
