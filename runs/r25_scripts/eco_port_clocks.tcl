# The first session of the fix stage after the ECO as commit 84d9d31 ran it
# (5_4_port_clocks): late port registers moved to other leaves. Kept as a
# trial script; make does not run it.

source flow/settings.tcl
source flow/corners.tcl

# PORT REGISTER CLOCKS AFTER THE ECO
# Sign-off holds every register on a port path of clk within 50 ps of the
# registers' mean clock arrival at SS. The tree stage feeds the px_* and
# pose_* leaves from higher up, but scan chains can end or start on a gated
# register whose leaf is later (r23: three vote bank registers, 51.8 ps). Each
# such register's clock pin moves to an earlier leaf of its own branch.
read_db $::env(PORT_CLOCKS_IN)
read_corners {ss ff} $::env(PORT_CLOCKS_SPEF)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set tolerance 47.0              ;# ps
set stream_tolerance 27.0       ;# ps, px_* and pose_* registers
set margin 3.0                  ;# ps

# The latest arrival is SS's and the earliest FF's, with both corners loaded.
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc early_arrival {pin} {
    return [get_property [get_pins $pin] arrival_min_rise]
}
proc worst {paths} {
    set slack 1e9
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}

# CLK REGISTERS AND THEIR MEAN
set registers {}
set sum 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }] ne "clk"} continue
    lappend registers $inst
    set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
}
set mean [expr {$sum / [llength $registers]}]

# PORT REGISTERS
set port_registers [dict create]
set inputs [get_ports * -filter "direction == input"]
foreach path_end [find_timing_paths -from $inputs -path_delay max -corner ss \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[$path_end pin] instance]
    if {$inst ne "NULL"} { dict set port_registers [sta::sta_to_db_inst $inst] 1 }
}
foreach path_end [find_timing_paths -to [get_ports * -filter "direction == output"] -path_delay max -corner ss \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
            break
        }
    }
}

# The specification holds the px_* and pose_* registers within 30 ps of the
# mean, which make metrics measures on the routed block.
set stream_registers [dict create]
foreach path_end [find_timing_paths -from [get_ports {px_* pose_*} -filter "direction == input"] -path_delay max -corner ss \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[$path_end pin] instance]
    if {$inst ne "NULL"} { dict set stream_registers [sta::sta_to_db_inst $inst] 1 }
}
foreach path_end [find_timing_paths -to [get_ports {px_* pose_*} -filter "direction == output"] -path_delay max -corner ss \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict set stream_registers [sta::sta_to_db_inst [$pin instance]] 1
            break
        }
    }
}
set late {}
foreach inst [dict keys $port_registers] {
    if {$inst ni $registers} continue
    set offset [expr {[arrival [$inst getName]/CLK] - $mean}]
    set limit [expr {[dict exists $stream_registers $inst] ? $stream_tolerance : $tolerance}]
    if {$offset > $limit} { lappend late $inst $offset $limit }
}
puts [format "eco port clocks: %d clk registers, mean %.1f ps, %d port registers, %d over %.0f ps (%.0f ps for px_* and pose_*)" \
    [llength $registers] $mean [dict size $port_registers] [expr {[llength $late] / 3}] $tolerance $stream_tolerance]

set touched {}

# MOVES TO AN EARLIER LEAF
# A register may only move to a leaf below the same clock gate or port, which
# is the first driver up its branch that is not a buffer. Of the leaves within
# 40 um whose registers arrive 3 ps inside the tolerance, the one with the
# least gain is taken that leaves the register's setup at SS and, with the
# gain at FF, its fanout's hold at FF a margin.
proc branch_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [$inst getName] }
    }
}
set leaves [dict create]
foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaves [$net getName] [list [branch_root $net] [arrival [$inst getName]/CLK] [$driver getInst] \
        [early_arrival [$inst getName]/CLK]]
}
proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2 +
                  abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
}
foreach {inst offset register_tolerance} $late {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set root [branch_root [$clock_pin getNet]]
    set own [arrival $name/CLK]
    set own_early [early_arrival $name/CLK]
    set data_slack [worst [find_timing_paths -to [get_pins $name/*] -path_delay max -corner ss]]
    set fanout_hold [worst [find_timing_paths -from [get_pins $name/CLK] -path_delay min -corner ff]]
    set best ""
    dict for {leaf info} $leaves {
        lassign $info leaf_root leaf_arrival leaf_driver leaf_early
        if {$leaf_root ne $root || $leaf eq [[$clock_pin getNet] getName]} continue
        set gain [expr {$own - $leaf_arrival}]
        set early_gain [expr {$own_early - $leaf_early}]
        set far [distance $leaf_driver $inst]
        if {$leaf_arrival - $mean > $register_tolerance - 3.0 || $far > 40000 ||
            $gain > $data_slack - $margin || $early_gain > $fanout_hold - $margin} continue
        if {$best eq "" || $gain < [lindex $best 2]} { set best [list $leaf $far $gain] }
    }
    if {$best eq ""} {
        puts [format "eco port clocks: %s %+.1f ps, kept (setup %.1f ps, fanout hold %.1f ps)" $name $offset $data_slack $fanout_hold]
        continue
    }
    lassign $best leaf far gain
    set target [$block findNet $leaf]
    lappend touched [$clock_pin getNet] $target
    $clock_pin disconnect
    $clock_pin connect $target
    puts [format "eco port clocks: %s %+.1f ps, clock from %s (%.1f um away), about %+.1f ps" \
        $name $offset $leaf [expr {$far / 1000.0}] [expr {$offset - $gain}]]
}

# MACRO CLOCK LEAD
# The macros' clock pins must lead the registers' mean by 25 to 75 ps at SS
# (specification, Clock trees). Where a pin leads by less than 30 ps, its
# tap buffer skips one stage of the delay chain before it, if the lead then
# stays within 70 ps and the setup of the paths into the macro keeps the
# margin, and a delay cell left without loads is removed.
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
