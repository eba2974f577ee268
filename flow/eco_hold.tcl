source flow/settings.tcl
source flow/corners.tcl

# PORT AND HOLD REPAIR, ONE CORNER A SESSION
# The port delays refer to the register nearest the mean clock arrival, which
# the SDC chooses from the corners loaded. With SS, TT and FF in one session it
# chose another register than sign-off, which loads one corner at a time, and
# the repair saw +5.1 ps on scan_in[6] where sign-off saw -5.8 ps (r10). After
# the three-corner repair, each corner's hold is therefore repaired again in a
# session of its own, in func and with shift held, on the same wires; the
# cells that the repairs add have no wires yet.
set corner $::env(ECO_CORNER)
read_db $::env(ECO_IN)
read_corners [list $corner] $flow_dir/5_2_route.spef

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

proc hold_state {label} {
    global corner
    set func [expr {[sta::worst_slack_cmd min] * 1e12}]
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set shift [expr {[sta::worst_slack_cmd min] * 1e12}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts [format "eco hold %s %s: func hold %.1f ps, shift hold %.1f ps, setup %.1f ps" \
        $corner $label $func $shift [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

hold_state before
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
hold_state after

# The cells that this session added or resized, for the routing session.
foreach inst $held { $inst setPlacementStatus PLACED }
write_changes $flow_dir/reports/eco_hold_$corner.txt $masters_before
write_db $::env(ECO_OUT)
