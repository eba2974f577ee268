source flow/settings.tcl

# OPEN NETS AFTER THE ECO
# The whole-block ECO route can leave a net of the ECO without guides and
# without a wire (r23: six nets of added hold buffers). Every such net gets
# guides from a fresh global route and is routed here, and the stage fails if
# any is still open.
read_db $flow_dir/5_3_eco.odb
read_timing
set block [ord::get_db_block]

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
