source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_2_route.odb
read_corners

# PARASITICS
# The routed wires are extracted in a session of their own with the platform's
# rules, as sign-off does.
foreach corner {ss tt ff} {
    read_spef -corner $corner $flow_dir/5_2_route.spef
}

report_eco_state before

# REPAIR
# Setup repair removes and clones no cell, so that every changed net is one that
# an added or resized cell touches. Every placed cell is held firm, so that
# legalization places only the cells that repair adds or resizes. A neighbour
# moved under its routed wires kept its old access points in the router, which
# then stopped on its pins (DRT-1231).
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

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CHANGES
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend added $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set changed_nets [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
    }
}
set report [open $flow_dir/reports/eco_changes.txt w]
foreach inst $added { puts $report "added   [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized {
    puts $report "resized [$inst getName] [dict get $masters_before [$inst getName]] -> [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $changed_nets]] { puts $report "net     $name" }
close $report
puts [format "eco changes: %d cells added, %d resized, %d removed, %d nets to route" \
    [llength $added] [llength $resized] $removed [dict size $changed_nets]]

# LEGALIZATION AND ROUTING
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The wires of every net whose pins changed go, so that the router builds them
# again from the new guides.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

if {[llength $added] + [llength $resized] + $removed > 0} {
    # The router can stop on a pin of an untouched cell that has a single
    # access point, which it then judges against the net's own routed wire
    # (DRT-1231). The error names only its code, so the pin is read from the
    # stage's log, and that net is routed anew.
    set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
    set route_args [list -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1]
    set rerouted {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} break
        set pin_name ""
        if {[file exists $flow_dir/logs/5_3_eco.log]} {
            set log [open $flow_dir/logs/5_3_eco.log]
            foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
                set pin_name $name
            }
            close $log
        }
        if {$attempt == 4 || $pin_name eq "" || $pin_name in $rerouted} { error $message }
        lappend rerouted $pin_name
        set net [[$block findITerm $pin_name] getNet]
        puts "eco: no access point on $pin_name, routing [$net getName] anew"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    if {[check_antennas]} {
        repair_antennas -ratio_margin 30
        detailed_route {*}$route_args
    }
    check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
}

write_db $flow_dir/5_3_eco.odb
