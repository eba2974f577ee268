source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_2_route.odb

# PARASITICS
# The routed wires are extracted in a session of their own with the platform's
# rules, as sign-off does.
read_corners {ss tt ff} $flow_dir/5_2_route.spef

report_eco_state before

# REPAIR
# Setup repair removes and clones no cell, so that every changed net is one that
# an added or resized cell touches. Every placed cell is held firm during
# repair, and the routing session holds every cell that no session changed, so
# that legalization places only the cells that repair adds or resizes. A
# neighbour moved under its routed wires kept its old access points in the
# router, which then stopped on its pins (DRT-1231).
set block [ord::get_db_block]
set masters_before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CHANGES
# The cells that this session added or resized, for the routing session.
foreach inst $held { $inst setPlacementStatus PLACED }
write_changes $flow_dir/reports/eco_repair.txt $masters_before
write_db $flow_dir/5_3_repair.odb
