source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_1_port_clocks.odb
read_corners

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTED ESTIMATES
# Shift paths get their hold repair with scan_en and test_mode held as in shift.
# The route is made again from scratch after repair: the incremental router
# stopped in the hold repair with an edge usage of 65535 (GRT-0228).
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion_repair.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

write_db $flow_dir/5_1_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/port_clocks.tcl
set port_clock_tag "after repair"
pc_report 1
