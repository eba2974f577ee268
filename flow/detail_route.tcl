source flow/settings.tcl

read_db $flow_dir/5_1_global_route.odb
read_timing

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set route_args [list -output_drc $flow_dir/reports/route_drc.rpt \
    -output_maze $flow_dir/reports/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair round adds diodes and routes the touched nets again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $flow_dir/reports/antennas.rpt

write_db $flow_dir/5_2_route.odb
report_design_area
