source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_2_route.odb
read_corners

# PARASITICS
# The routed wires are extracted in a session of their own with the platform's
# rules, as sign-off does.
read_spef -corner ss $flow_dir/5_2_route.spef
read_spef -corner ff $flow_dir/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# With no miss at either corner the database passes through unchanged. Otherwise
# the cells that repair adds or resizes are placed, and only the nets whose pins
# moved are routed again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    detailed_placement
    global_route -end_incremental
    set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
} else {
    puts "eco: setup $setup_slack ps, hold $hold_slack ps, nothing to repair"
}

write_db $flow_dir/5_3_eco.odb
