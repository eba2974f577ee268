source flow/settings.tcl

# OPEN NETS AFTER THE ECO
# The ECO route can leave nets open. r23's whole-block route left six nets of
# added hold buffers with no guides and no wire, and the nets of a resized
# flop routed to its old pins, because the routing session read the flop's
# escaped name as a list element and found no such cell. Here the nets of
# every resized cell lose their wires, and every net without a wire gets
# guides from a fresh global route and is routed. The stage fails if one stays
# open.
read_db $flow_dir/5_4_port_clocks.odb
read_timing
set block [ord::get_db_block]

set resized_nets {}
foreach list [glob $flow_dir/reports/eco_repair.txt $flow_dir/reports/eco_hold_*.txt] {
    set channel [open $list]
    foreach line [split [read $channel] \n] {
        if {![regexp {^resized\s+(\S+)\s} $line match name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name of $list" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend resized_nets $net }
        }
    }
    close $channel
}
foreach net [lsort -unique $resized_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco open nets: [llength [lsort -unique $resized_nets]] nets of resized cells to route again"

proc open_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend nets $net }
    }
    return $nets
}

set nets [open_nets $block]
puts "eco open nets: [llength $nets] signal nets without a wire: [lmap net $nets {$net getName}]"
if {[llength $nets] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    pin_access
    global_route -allow_congestion
    detailed_route -output_drc $flow_dir/reports/eco_open_nets_drc.rpt -droute_end_iter 3 -verbose 1
    check_antennas -report_file $flow_dir/reports/eco_open_nets_antennas.rpt
    set nets [open_nets $block]
    if {[llength $nets] > 0} {
        error "eco: [llength $nets] signal nets still without a wire: [lmap net $nets {$net getName}]"
    }
    puts "eco open nets: all routed"
}

write_db $flow_dir/5_4_open_nets.odb
