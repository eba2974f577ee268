source flow/settings.tcl
source flow/corners.tcl

# PORT AND HOLD REPAIR, ONE CORNER A SESSION
# The port delays refer to the register nearest the mean clock arrival, which
# the SDC chooses from the corners loaded. With SS, TT and FF in one session it
# chose another register than sign-off, which loads one corner at a time, and
# the repair saw +5.1 ps on scan_in[6] where sign-off saw -5.8 ps (r10). After
# the three-corner repair, each corner's hold is therefore repaired again in a
# session of its own, on the same wires; the cells that the repairs add have no
# wires yet. Each mode has its own sessions with its own SDC (ECO_MODE): func.sdc
# with scan_en and test_mode held high still makes rst_n's hold a false path,
# which shift.sdc times, and r11 missed it by 5.1 ps at SS in shift.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
# read_corners reads func.sdc after the SPEF; a session of another mode reads
# that mode's SDC in its place.
if {$mode ne "func"} {
    rename read_sdc read_sdc_func
    proc read_sdc {args} { read_sdc_func constraints/$::mode.sdc }
}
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
    global corner mode
    puts [format "eco hold %s %s %s: hold %.1f ps, setup %.1f ps" $mode $corner $label \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

hold_state before
repair_timing -hold -hold_margin $eco_hold_margin
hold_state after

# PORT PATHS
# A port delay counts from the register nearest the mean clock arrival, and
# registers lie close together there, so a small difference in the mean moves
# the reference by one register and a port path's hold by about 10 ps: in r11
# the flow took keypoint_list.write_data[15] (358.8 ps at SS) and sign-off
# keypoint_list.keypoints_q[1][8] (348.5 ps), and rst_n's hold in shift read
# +5.9 ps here and -5.1 ps in sign-off. The paths from and to ports are
# therefore repaired once more, alone, with port_hold_margin. The exception
# that leaves them alone stays to the end of the session (removing it ran out
# of memory), so the next session's first line gives the state after.
set port_hold_margin 15.0   ;# ps
set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
repair_timing -hold -hold_margin $port_hold_margin
hold_state "after, port paths alone"

# The cells that this session added or resized, for the routing session.
foreach inst $held { $inst setPlacementStatus PLACED }
write_changes $flow_dir/reports/eco_hold_${mode}_$corner.txt $masters_before
write_db $::env(ECO_OUT)
