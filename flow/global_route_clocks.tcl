source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/4_2_cts_repair.odb
read_corners

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion_clocks.rpt -verbose

# PORT REGISTER LEAVES
# The placed estimate missed the routes of some branches by up to 45 ps (run
# record r26), so the leaves and clock gates of port registers are tuned again
# on the global routes (flow/port_clocks.tcl), ahead of the repair that mends
# what the shifts cost (flow/global_route.tcl); the route is made again after
# each round.
source flow/port_clocks.tcl
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set routed [pc_offsets]
    estimate_parasitics -placement
    pc_set_bias $routed
    set port_clock_tag grt$round
    set changed [tune_port_clocks $port_clock_tolerance]
    if {![llength $changed]} break
    detailed_placement
    check_placement -verbose
    pin_access
    global_route -congestion_report_file $flow_dir/reports/congestion_port_clocks.rpt -verbose
}
set port_clock_bias [dict create]
estimate_parasitics -global_routing
set port_clock_tag grt
pc_report 1

# The repair runs in a session of its own: after the tuning's estimates, the
# repair in this session stopped with EST-0104 (inconsistent parasitics state).
write_db $flow_dir/5_1_port_clocks.odb

