source flow/settings.tcl
source flow/corners.tcl

# PORT REGISTER CLOCKS AFTER THE ECO
# Sign-off holds every register on a port path of clk within 50 ps of the
# registers' mean clock arrival, and the specification within 30 ps, on the
# routed block. A leaf whose port registers lie further than
# port_clock_routed_tolerance from the mean at SS on the extracted wires is
# tuned as at the tree and after global routing (flow/port_clocks.tcl), each
# choice counted from the extracted offset, if the setup at SS and the hold at
# FF of the leaf's registers keep a margin over the shift.
read_db $::env(PORT_CLOCKS_IN)
read_corners {ss ff} $::env(PORT_CLOCKS_SPEF)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set margin 5.0                  ;# ps
source flow/port_clocks.tcl

# The latest arrival is SS's and the earliest FF's, with both corners loaded.
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc worst {paths} {
    set slack 1e9
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}

# The slacks of every register below each leaf buffer and clock gate above a
# port register, on the
# extracted wires: setup into and out of them at SS, hold at FF.
set routed [pc_offsets]
set registers [pc_registers]
set mean [pc_mean $registers]
set node_slacks [dict create]
dict for {name offset} $routed {
    set inst [$block findInst $name]
    set nodes [list [[[$inst findITerm CLK] getNet] getFirstOutput]]
    set nodes [list [[lindex $nodes 0] getInst]]
    set gate [pc_gate_of $inst]
    if {$gate ne ""} { lappend nodes $gate }
    foreach node $nodes {
        if {[dict exists $node_slacks [$node getName]]} continue
        set clock_pins {}
        set data_pins {}
        foreach register [pc_registers_below $node] {
            lappend clock_pins [get_pins [$register getName]/CLK]
            foreach pin [get_pins [$register getName]/*] {
                if {[get_property $pin direction] eq "input" && [get_name $pin] ne "CLK"} { lappend data_pins $pin }
            }
        }
        dict set node_slacks [$node getName] [list \
            [worst [find_timing_paths -to $data_pins -path_delay max -corner ss]] \
            [worst [find_timing_paths -from $clock_pins -path_delay max -corner ss]] \
            [worst [find_timing_paths -to $data_pins -path_delay min -corner ff]] \
            [worst [find_timing_paths -from $clock_pins -path_delay min -corner ff]]]
    }
}
# A leaf or gate made earlier by a shift takes it from the setup into its
# registers and from the hold of the paths they launch; a later one from the
# setup of the paths they launch and the hold into them.
proc slack_guard {node shift} {
    global node_slacks margin
    if {![dict exists $node_slacks [$node getName]]} { return 0 }
    lassign [dict get $node_slacks [$node getName]] setup_in setup_out hold_in hold_out
    if {$shift < 0} {
        return [expr {$setup_in >= -$shift + $margin && $hold_out >= -$shift + $margin}]
    }
    return [expr {$setup_out >= $shift + $margin && $hold_in >= $shift + $margin}]
}
set worst_offset 0.0
dict for {name offset} $routed { if {abs($offset) > abs($worst_offset)} { set worst_offset $offset } }
puts [format "eco port clocks: %d clk registers, mean %.1f ps, %d port registers, worst %+.1f ps (extracted, SS)" \
    [llength $registers] $mean [dict size $routed] $worst_offset]

# MACRO CLOCK LEAD
# The macros' clock pins must lead the registers' mean by 25 to 75 ps at SS
# (specification, Clock trees). Where a pin leads by less than 30 ps, its
# tap buffer skips one stage of the delay chain before it, if the lead then
# stays within 70 ps and the setup of the paths into the macro keeps the
# margin, and a delay cell left without loads is removed.
set touched {}
set seen_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin [$inst getITerms] {
        if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getMTerm] getSigType] ne "CLOCK"} continue
        set pin_name [$inst getName]/[[$clock_pin getMTerm] getName]
        if {[lmap clock [get_property [get_pins $pin_name] clocks] { get_name $clock }] ne "clk"} continue
        set lead [expr {$mean - [arrival $pin_name]}]
        if {$lead >= 30.0} continue
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {[$buffer getName] in $seen_buffers} continue
        lappend seen_buffers [$buffer getName]
        set buffer_input [$buffer findITerm A]
        set stage_driver [[$buffer_input getNet] getFirstOutput]
        if {$stage_driver eq "NULL"} continue
        set stage [$stage_driver getInst]
        set stage_input [$stage findITerm A]
        set gain [expr {[arrival [$buffer getName]/A] - [arrival [$stage getName]/A]}]
        set setup [worst [find_timing_paths -to [get_pins [$inst getName]/*] -path_delay max -corner ss]]
        if {$lead + $gain > 70.0 || $gain > $setup - $margin} {
            puts [format "eco port clocks: macro pin %s leads by %.1f ps, kept (gain %.1f ps, setup %.1f ps)" $pin_name $lead $gain $setup]
            continue
        }
        set skipped [$buffer_input getNet]
        set feed [$stage_input getNet]
        $buffer_input disconnect
        $buffer_input connect $feed
        lappend touched $feed
        puts [format "eco port clocks: macro pin %s leads by %.1f ps, %s skips %s, about %.1f ps" \
            $pin_name $lead [$buffer getName] [$stage getName] [expr {$lead + $gain}]]
        if {[$skipped getITermCount] == 1} {
            set stage_name [$stage getName]
            $stage_input disconnect
            [$stage findITerm Y] disconnect
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $skipped
            puts "eco port clocks: $stage_name removed"
        } else {
            lappend touched $skipped
        }
    }
}

# PORT REGISTER LEAVES
estimate_parasitics -placement
pc_set_bias $routed
set port_clock_tag eco
set port_clock_guard slack_guard
# On the routed block a tap goes no higher than the leaf's parent net: a tap
# on the upper tree takes the wires off a long clock net, and in a trial on
# r23's ECO the router then left 336 markers in three iterations.
set port_clock_levels 1
lappend touched {*}[tune_port_clocks $port_clock_routed_tolerance]
set port_clock_guard ""

# New cells are placed legally beside the routed ones, which stay where they are.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match clkport_eco_* [$inst getName]]} { lappend new_cells $inst }
}
if {[llength $new_cells]} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# A leaf buffer left without loads goes, with its net, because the router
# stops on a pin that no guide reaches (DRT-0222).
set emptied {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getITermCount} count] || $count != 1 || [$net getBTermCount] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set buffer_name [$buffer getName]
    foreach iterm [$buffer getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $buffer
    lappend emptied $net
    lappend touched $input
    puts "eco port clocks: $buffer_name removed, its leaf has no load"
}
foreach net $emptied {
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
}

# The moved clock pins' old and new leaf nets lose their wires, which the next
# session routes again.
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

write_db $::env(PORT_CLOCKS_OUT)
