source flow/settings.tcl

read_db $flow_dir/3_3_repair.odb
read_timing

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/3_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1

set threshold_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr threshold_counts $flavour }
}
set total [tcl::mathop::+ {*}[dict values $threshold_counts]]
dict for {flavour count} $threshold_counts {
    puts [format "threshold %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
