source flow/settings.tcl

# The port budgets count from the tree's mean arrival, so the SDC is read in a
# session of its own after the tree. Read again in the tree's session, it
# crashed OpenSTA.
read_db $flow_dir/4_1_clock_tree.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
