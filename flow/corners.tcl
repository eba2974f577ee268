# CORNERS
# Repair sees the three corners that sign-off times, SS, TT and FF, in one
# session, or one of them alone. The macros ship one view, which serves every
# corner.
proc read_corners {{corners {ss tt ff}} {parasitics ""}} {
    global platform_dir dont_use_cells
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set suffix [string toupper $corner]
        # Each library is named once, because the kit also links the RVT FF
        # library under a second release name.
        foreach vt {LVT RVT SLVT} {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release
            }
        }
        foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    # The SDC chooses the port delays' reference register, the one nearest the
    # mean clock arrival, when it is read, so a SPEF (for every corner) comes
    # first. Read before it, the SDC chose from arrivals without wires, and the
    # repair saw scan_in[6] 14 ps better than sign-off did (r10). Estimates
    # ("placement" or "global_routing") come after the SDC: estimated first,
    # OpenROAD crashed in read_sdc (signal 11 in delaysInvalidFromFanin), so
    # the stages before routing keep a reference chosen without wires.
    if {$parasitics ni {"" placement global_routing}} {
        foreach corner $corners { read_spef -corner $corner $parasitics }
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
    }
}

# Worst slack over the three corners, in func and with shift held, and the
# electrical violators, for the ECO stage's before-and-after lines.
proc report_eco_state {label} {
    puts [format "eco %s: func setup %.1f ps, hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    puts [format "eco %s: shift hold %.1f ps" $label [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The cells added or resized since masters_before (a dict of instance name to
# master), one line each, for the ECO's routing session.
proc write_changes {path masters_before} {
    set channel [open $path w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters_before $name]} {
            puts $channel "added   $name $master"
            incr count
        } elseif {[dict get $masters_before $name] ne $master} {
            puts $channel "resized $name [dict get $masters_before $name] $master"
            incr count
        }
    }
    set removed 0
    dict for {name master} $masters_before {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            puts $channel "removed $name $master"
            incr removed
        }
    }
    close $channel
    puts "[file tail $path]: $count cells added or resized, $removed removed"
}
