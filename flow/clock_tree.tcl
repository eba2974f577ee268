source flow/settings.tcl

read_db $flow_dir/3_place.odb
read_timing

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree below.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins $iterm
    }
}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        lappend register_pins $iterm
    }
}
foreach iterm $macro_pins { $iterm disconnect }

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

source flow/scan_order.tcl

# MACRO CLOCK TAPS
# Each macro gets a buffer of its own beside its clock pins, fed from the tree net
# whose arrival brings the pins closest to a lead of macro_clock_lead before the
# registers' mean. The early clock gives the macro inputs their 50 ps hold without
# buffers and the read data more of the cycle, and the inputs have setup to spare.
estimate_parasitics -placement
set arrival_sum 0.0
set arrival_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} continue
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
}
set register_mean [expr {$arrival_sum / $arrival_count}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
puts [format "register clock mean %.1f ps at SS, macro target %.1f ps" $register_mean $macro_target]

# Only nets of the free-running tree qualify: a net below a clock gate would
# stop the macro's clock whenever that gate closes.
proc free_running {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![free_running $net]} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list $net $inst $arrival]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_insts {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {[lsearch -exact $macro_insts $inst] < 0} { lappend macro_insts $inst }
}
# The tap's own delay (buffer, its wire and the macro's pin load) differs by
# macro, so a macro that lands more than macro_tap_tolerance from the target is
# moved again with the delay that its tap gave.
proc choose_tap {pin_x pin_y delay} {
    global taps dbu macro_tap_distance macro_tap_wire_delay macro_target
    set best {}
    set best_error 1e18
    foreach tap $taps {
        lassign $tap net inst arrival
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $macro_tap_distance} continue
        set estimate [expr {$arrival + $delay + $macro_tap_wire_delay * $distance}]
        set error [expr {abs($estimate - $macro_target)}]
        if {$error < $best_error} {
            set best [list $net $inst $distance $estimate]
            set best_error $error
        }
    }
    return $best
}

set macro_buffers {}
set index 0
foreach macro $macro_insts {
    set pins {}
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $macro} { lappend pins $iterm }
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best [choose_tap $pin_x $pin_y $macro_tap_delay]
    if {![llength $best]} { error "no clock tap within $macro_tap_distance um of [$macro getName]" }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $macro $buffer [lindex $pins 0] $pin_x $pin_y [lindex $best 1]]
    incr index
}

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach entry $macro_buffers {
        lassign $entry macro buffer pin pin_x pin_y feed_inst
        set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set feed_arrival [get_property [get_pins [$feed_inst getName]/Y] arrival_max_rise]
        lassign [$feed_inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set delay [expr {$arrival - $feed_arrival - $macro_tap_wire_delay * $distance}]
        if {abs($arrival - $macro_target) <= $macro_tap_tolerance} {
            lappend next $entry
            continue
        }
        lassign [choose_tap $pin_x $pin_y $delay] feed feed_inst distance estimate
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        puts [format "macro clock %s round %d: %.1f ps, tap delay %.1f ps, now fed from %s at %.1f um, estimate %.1f ps" \
            [$macro getName] $round $arrival $delay [$feed getName] $distance $estimate]
        lappend next [list $macro $buffer $pin $pin_x $pin_y $feed_inst]
    }
    set macro_buffers $next
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# MACRO CLOCK ARRIVALS
estimate_parasitics -placement
foreach macro $macro_insts {
    set name [$macro getName]
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
        puts [format "macro clock arrival %-40s %-5s %.1f ps (target %.1f)" $name [[$iterm getMTerm] getName] $arrival $macro_target]
    }
}

write_db $flow_dir/4_1_clock_tree.odb
