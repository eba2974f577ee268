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
# The round runs only with ECO_REPAIR=1, because its detailed route takes about
# 15 minutes an iteration on this block. Without it, or with no miss at either
# corner, the database passes through unchanged. Repair adds its cells, and
# only those are placed: every other cell is held firm, because a neighbour
# moved under its wires loses its pin access in the router.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$repair && ($setup_slack < 0 || $hold_slack < 0)} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental

    # The router can still stop on a pin without an access point (DRT-1231) on a
    # net that was not touched. The error names only its code, so the pin is
    # read from the stage's log. That net's wires go and the route runs again.
    set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1} message]} break
        set pin_name ""
        if {[file exists $flow_dir/logs/5_3_eco.log]} {
            set log [open $flow_dir/logs/5_3_eco.log]
            regexp {.*Pin (\S+) does not have access point} [read $log] -> pin_name
            close $log
        }
        if {$attempt == 3 || $pin_name eq ""} { error $message }
        set iterm [$block findITerm $pin_name]
        puts "eco: no access point on $pin_name, routing [[$iterm getNet] getName] again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
} else {
    puts [format "eco: setup %.1f ps, hold %.1f ps, no repair round (ECO_REPAIR=%d)" \
        [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $repair]
}

write_db $flow_dir/5_3_eco.odb
