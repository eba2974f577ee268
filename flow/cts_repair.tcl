source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/4_1_clock_tree.odb
read_corners {ss tt ff} placement

# BEFORE REPAIR
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP AND HOLD REPAIR
# The port budgets now count from the tree's mean arrival. Hold keeps a margin
# for the detailed router's longer wires, and the routed ECO mends the rest.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Shift paths between scan flops get their own hold repair with scan_en and
# test_mode held as in shift. Setup is not judged here, because func.sdc clocks
# them at the function period.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/4_2_cts_repair.odb

# AFTER REPAIR
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
