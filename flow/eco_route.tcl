source flow/settings.tcl

# ECO ROUTING
# The repair session (eco.tcl, SS, TT and FF together) and the one-corner hold
# sessions (eco_hold.tcl) changed cells only; this session places and routes
# what they changed.
read_db $flow_dir/5_3_hold.odb
read_timing
set block [ord::get_db_block]

# CHANGES
set changed_cells [dict create]
set original [dict create]
set removed 0
foreach list {eco_repair eco_hold_func_ss eco_hold_func_tt eco_hold_func_ff eco_hold_shift_ss eco_hold_shift_tt eco_hold_shift_ff} {
    set channel [open $flow_dir/reports/$list.txt]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4 && [llength $line] != 3} { error "eco: unparsed line in $list.txt: $line" }
        lassign $line kind name old
        switch -- $kind {
            added {
                dict set changed_cells $name 1
                if {![dict exists $original $name]} { dict set original $name "" }
            }
            resized {
                dict set changed_cells $name 1
                if {![dict exists $original $name]} { dict set original $name $old }
            }
            removed { incr removed }
            default { error "eco: unparsed line in $list.txt: $line" }
        }
    }
    close $channel
}
set added {}
set resized {}
dict for {name old} $original {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$old eq ""} { lappend added $inst } else { lappend resized $inst }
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
    puts $report "resized [$inst getName] [dict get $original [$inst getName]] -> [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $changed_nets]] { puts $report "net     $name" }
close $report
puts [format "eco changes: %d cells added, %d resized, %d removed, %d nets to route" \
    [llength $added] [llength $resized] $removed [dict size $changed_nets]]

# Every cell that no session changed is held firm, so that legalization places
# only the added and resized ones.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# The incremental router routes the nets that change while it listens. The
# cells were changed in the earlier sessions, so each changed net's pins are
# connected again here, which is the change that it hears.
global_route -start_incremental
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}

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
