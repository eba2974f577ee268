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

# CLOCK GROUPS
# The registers of clk on the free-running tree and below the clock gates, and
# those on port paths, whose budgets count from the registers' mean arrival
# (specification: within 30 ps of it), for the report below.
source flow/port_clocks.tcl
estimate_parasitics -placement
# A net of clk's free-running tree: reached from the clk port through buffers
# only, with no clock gate between (apb_pclk's tree is not one).
proc free_running {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "clk"}] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}
proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc register_groups {} {
    global block
    set free {}
    set gated {}
    set known [dict create]
    foreach inst [pc_registers] {
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $known [$net getName]]} { dict set known [$net getName] [free_running $net] }
        if {[dict get $known [$net getName]]} { lappend free $inst } else { lappend gated $inst }
    }
    return [list $free $gated]
}
proc mean_of {insts} {
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [clock_arrival $inst]}] }
    return [expr {$sum / [llength $insts]}]
}
proc report_groups {label} {
    lassign [register_groups] free gated
    set mean [mean_of [concat $free $gated]]
    set worst 0.0
    set port_insts [dict keys [pc_port_registers [concat $free $gated]]]
    foreach inst $port_insts {
        set offset [expr {[clock_arrival $inst] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    puts [format "clk registers %s at SS: %d free-running, mean %.1f ps; %d gated, mean %.1f ps; %d port registers, worst %+.1f ps from the mean" \
        $label [llength $free] [mean_of $free] [llength $gated] [mean_of $gated] [llength $port_insts] $worst]
}
report_groups "before the macro taps"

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

# Only nets of the free-running tree qualify (free_running above): a net below
# a clock gate would stop the macro's clock whenever that gate closes.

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
set delay_master [[ord::get_db] findMaster $macro_delay_cell]
set macro_insts {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {[lsearch -exact $macro_insts $inst] < 0} { lappend macro_insts $inst }
}

# Each macro's tap is a free-running net that arrives ahead of the target, and
# a chain of delay cells between it and the macro's BUFx4 makes up the rest.
# The free-running tree has few levels near some macros, so a tap alone missed
# the target by up to 100 ps there. The chain is resized each round with the
# delay that it gave, until the pins land within macro_tap_tolerance.
proc tap_estimate {tap pin_x pin_y delay} {
    global dbu macro_tap_wire_delay
    lassign $tap net inst arrival
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    return [list $distance [expr {$arrival + $delay + $macro_tap_wire_delay * $distance}]]
}

# The tap with the fewest chain stages whose estimate stays ahead of the target.
proc choose_tap {pin_x pin_y delay} {
    global taps macro_tap_distance macro_target macro_stage_delay
    set best {}
    set best_stages 1e9
    set best_distance 1e9
    foreach tap $taps {
        lassign [tap_estimate $tap $pin_x $pin_y $delay] distance estimate
        if {$distance > $macro_tap_distance || $estimate > $macro_target} continue
        set stages [expr {int(round(($macro_target - $estimate) / $macro_stage_delay))}]
        if {$stages < $best_stages || ($stages == $best_stages && $distance < $best_distance)} {
            set best [list [lindex $tap 0] [lindex $tap 1] $distance $estimate $stages]
            set best_stages $stages
            set best_distance $distance
        }
    }
    return $best
}

# Build the chain from the feed net to the macro's buffer: a BUFx4 beside the
# feed's driver, which takes the long wire, so that the register tree sees one
# input pin (the taps' wires on the tree's nets made its free-running registers
# 30 ps later than the gated ones, and the port registers 50 ps late), then
# stages delay cells beside the macro's buffer, each driving a short wire.
# Spaced along the wire, a stage took 40 to 58 ps and the pins could not land
# within the tolerance.
proc build_chain {index feed feed_inst stages pin_x pin_y buffer} {
    global block delay_master buffer_master
    set chain {}
    lassign [$feed_inst getLocation] feed_x feed_y
    set cell [odb::dbInst_create $block $buffer_master clkiso_macro_$index]
    set out [odb::dbNet_create $block clknet_macro_${index}_iso]
    $out setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $out
    $cell setLocation $feed_x $feed_y
    $cell setPlacementStatus PLACED
    lappend chain $cell $out
    set net $out
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block $delay_master clkdly_macro_${index}_$stage]
        set out [odb::dbNet_create $block clknet_macro_${index}_$stage]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $cell setPlacementStatus PLACED
        lappend chain $cell $out
        set net $out
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    return $chain
}

proc remove_chain {chain} {
    foreach {cell net} $chain {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

proc pin_arrival {pin} {
    return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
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
    if {![llength $best]} { error "no clock tap within $macro_tap_distance um of [$macro getName] ahead of the target" }
    lassign $best feed feed_inst distance estimate stages
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set chain [build_chain $index $feed $feed_inst $stages $pin_x $pin_y $buffer]
    puts [format "macro clock %s: fed from %s at %.1f um, estimate %.1f ps, %d delay stages" \
        [$macro getName] [$feed getName] $distance $estimate $stages]
    lappend macro_buffers [list $macro $buffer [lindex $pins 0] $pin_x $pin_y $feed $feed_inst $stages $chain $index]
    incr index
}

for {set round 1} {$round <= $macro_tap_rounds} {incr round} {
    estimate_parasitics -placement
    set next {}
    set moved 0
    foreach entry $macro_buffers {
        lassign $entry macro buffer pin pin_x pin_y feed feed_inst stages chain index
        set arrival [pin_arrival $pin]
        set error [expr {$arrival - $macro_target}]
        if {![info exists best_choice($index)] || abs($error) < abs([lindex $best_choice($index) 0])} {
            set best_choice($index) [list $error $feed $feed_inst $stages]
        }
        if {abs($error) <= $macro_tap_tolerance} {
            lappend next $entry
            continue
        }
        set stage_delay $macro_stage_delay
        if {$stages > 0} {
            set chain_in [get_property [get_pins [[lindex $chain 2] getName]/A] arrival_max_rise]
            set chain_out [get_property [get_pins [[lindex $chain end-1] getName]/Y] arrival_max_rise]
            set stage_delay [expr {max(5.0, ($chain_out - $chain_in) / $stages)}]
        }
        set new_stages [expr {$stages - int(round($error / $stage_delay))}]
        if {$new_stages < 0} {
            # Late even without a chain: take an earlier tap with the delay that
            # the buffer and its wire gave.
            set feed_arrival [get_property [get_pins [$feed_inst getName]/Y] arrival_max_rise]
            set delay [expr {$arrival - $feed_arrival - $stages * $stage_delay}]
            set best [choose_tap $pin_x $pin_y [expr {$delay - [lindex [tap_estimate [list $feed $feed_inst 0.0] $pin_x $pin_y 0.0] 1]}]]
            if {![llength $best]} { error "no earlier clock tap for [$macro getName]" }
            lassign $best feed feed_inst distance estimate new_stages
        }
        remove_chain $chain
        set chain [build_chain $index $feed $feed_inst $new_stages $pin_x $pin_y $buffer]
        puts [format "macro clock %s round %d: %.1f ps, %.1f ps a stage, now %d stages from %s" \
            [$macro getName] $round $arrival $stage_delay $new_stages [$feed getName]]
        lappend next [list $macro $buffer $pin $pin_x $pin_y $feed $feed_inst $new_stages $chain $index]
        incr moved
    }
    set macro_buffers $next
    if {!$moved} break
}

# A macro still outside the tolerance after the last round gets the choice
# that came closest.
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry macro buffer pin pin_x pin_y feed feed_inst stages chain index
    set error [expr {[pin_arrival $pin] - $macro_target}]
    if {abs($error) <= abs([lindex $best_choice($index) 0])} continue
    lassign $best_choice($index) best_error feed feed_inst stages
    remove_chain $chain
    build_chain $index $feed $feed_inst $stages $pin_x $pin_y $buffer
    puts [format "macro clock %s: back to %d stages from %s (%.1f ps from the target)" \
        [$macro getName] $stages [$feed getName] $best_error]
}

report_groups "after the macro taps"

# PORT REGISTER LEAVES
# Tuned on the placed estimate (flow/port_clocks.tcl), once more after
# legalization has moved the new cells.
estimate_parasitics -placement
set port_clock_tag cts1
tune_port_clocks $port_clock_tolerance
detailed_placement
estimate_parasitics -placement
set port_clock_tag cts2
tune_port_clocks $port_clock_tolerance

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

report_groups "after the port leaves"

write_db $flow_dir/4_1_clock_tree.odb
