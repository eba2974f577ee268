# Trial script of run record r16, kept as its record. make does not run it; the
# flow routes the ECO over the whole block (flow/eco_route.tcl).
source flow/settings.tcl

# ECO PLACEMENT
# The repair session (eco.tcl, SS, TT and FF together) and the one-corner hold
# sessions (eco_hold.tcl) changed cells only. This session places what they
# changed and takes the wires of the nets that they touched; eco_route_changed.tcl
# routes those nets and eco_splice.tcl puts their wires into this database.
read_db $flow_dir/5_3_hold.odb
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

# The repair sessions remove no cell (eco.tcl). A removed cell would leave
# wires to pins that are gone on nets that no list names, which the routing
# of the changed nets alone would not mend.
if {$removed > 0} { error "eco: $removed cells removed; only added and resized cells can be routed" }

# Every cell that no session changed is held firm, so that legalization places
# only the added and resized ones.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# LEGALIZATION
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The wires of every net whose pins changed go.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $flow_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $channel $name }
close $channel
write_db $flow_dir/5_3_eco_place.odb
write_def $flow_dir/5_3_eco_place.def
