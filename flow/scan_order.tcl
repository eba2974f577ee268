# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flops and ports, but its order is rebuilt from the clock
# tree: the flops of one leaf net follow each other, so that a shift path crosses
# to another leaf only where the chain leaves a cluster. Shift paths within a leaf
# see almost no skew and need no hold buffer.
set block [ord::get_db_block]

source flow/netlist_trace.tcl

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_scan_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# SI pins and scan outputs on a net, looking through buffers
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_repeater $inst]} {
            lappend found {*}[chain_next [[output_iterm $inst] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list si $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}

# The pin or port on a flop's output net that leads on to scan_out
proc tail_load {net port} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_scan_repeater $inst]} continue
        foreach target [chain_next [[output_iterm $inst] getNet]] {
            if {[lindex $target 0] eq "port" && [lindex $target 1] eq $port} { return $iterm }
        }
    }
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return $bterm }
    }
    error "no path to [$port getName] on [$net getName]"
}

proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        lassign [$item getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest-neighbour walk over items from a point, each item with a point of its own
proc walk {items point_of start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        for {set k 0} {$k < [llength $items]} {incr k} {
            set d [distance $here [$point_of [lindex $items $k]]]
            if {$d < $best_distance} {
                set best $k
                set best_distance $d
            }
        }
        set item [lindex $items $best]
        lappend order $item
        set here [$point_of $item]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc inst_point {inst} { return [$inst getLocation] }
proc leaf_point {leaf} { return [dict get $::centres $leaf] }

set chain_count [expr {$main_chains + $apb_chains}]
set report [open $flow_dir/reports/scan_chains_ordered.txt w]
set crossings_before 0
set crossings_after 0
set removed 0
for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [$block findBTerm scan_in\[$index\]]
    set out_port [$block findBTerm scan_out\[$index\]]

    # CURRENT CHAIN
    set flops {}
    set head [$in_port getNet]
    set net $head
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} { error "chain $index splits or ends after [llength $flops] flops" }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} break
        if {![llength $flops]} { set head [$item getNet] }
        set inst [$item getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    set tail [tail_load $net $out_port]

    # GROUPS BY LEAF NET
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
    }

    # NEW ORDER
    # Leaf groups are walked from the one nearest scan_in, and the group nearest
    # scan_out is kept for the end.
    set centres [dict create]
    dict for {leaf members} $groups { dict set centres $leaf [centre $members] }
    set leaves [dict keys $groups]
    set last ""
    if {[llength $leaves] > 1} {
        set last [lindex [walk $leaves leaf_point [port_point $out_port]] 0]
        set leaves [lsearch -all -inline -not -exact $leaves $last]
    }
    set leaf_order [walk $leaves leaf_point [port_point $in_port]]
    if {$last ne ""} { lappend leaf_order $last }
    set order {}
    set here [port_point $in_port]
    foreach leaf $leaf_order {
        set members [walk [dict get $groups $leaf] inst_point $here]
        lappend order {*}$members
        set here [[lindex $members end] getLocation]
    }
    incr crossings_after [expr {[llength $leaf_order] - 1}]

    # A chain that ends on a synchronizer's first stage would carry a possibly
    # metastable value to scan_out, so such a flop trades places with the
    # nearest earlier one.
    set domain [expr {$index < $main_chains ? "clk" : "apb_pclk"}]
    set last_index [expr {[llength $order] - 1}]
    for {set k $last_index} {$k >= 0} {incr k -1} {
        if {![is_first_stage [lindex $order $k] $domain]} break
    }
    if {$k < 0} { error "chain $index holds only first stages" }
    if {$k != $last_index} {
        set end [lindex $order $k]
        set order [lreplace $order $k $k [lindex $order $last_index]]
        set order [lreplace $order $last_index $last_index $end]
    }

    # RESTITCH
    # Every SI is taken off its net and joined straight to its new predecessor's
    # output. The repeaters that fed only SI pins are left without loads.
    set old_si_nets {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        lappend old_si_nets [$si getNet]
        $si disconnect
    }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    foreach inst $order { puts $report "$index $domain [$inst getName]" }
    puts [format "scan chain %2d: %3d flops on %2d leaf nets" $index [llength $order] [llength $leaf_order]]

    # UNLOADED REPEATERS
    set pending [lmap net $old_si_nets { $net getName }]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set loaded [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_scan_repeater [$driver getInst]]} continue
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
close $report
puts "scan order: $crossings_before leaf crossings before, $crossings_after after, $removed repeaters removed"
