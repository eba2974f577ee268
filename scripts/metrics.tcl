source flow/settings.tcl

set database [expr {[info exists ::env(METRICS_DB)] ? $::env(METRICS_DB) : "$flow_dir/3_place.odb"}]
set metrics_dir [expr {[info exists ::env(METRICS_DIR)] ? $::env(METRICS_DIR) : "build/metrics"}]
set corner [expr {[info exists ::env(METRICS_CORNER)] ? $::env(METRICS_CORNER) : ""}]
file mkdir $metrics_dir

# FIGURES AND NOTES
set figures {}
proc figure {name value bar ok} {
    global figures
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    lappend figures [list $name $value $bar $verdict]
    puts [format "%-26s %-78s %-24s %s" $name $value $bar $verdict]
}

set notes {}
proc note {text} {
    global notes
    if {$text ni $notes} {
        lappend notes $text
        puts "note: $text"
    }
}

proc finish {} {
    global figures
    set failed [llength [lsearch -all -index 3 $figures FAIL]]
    puts "[expr {[llength $figures] - $failed}] passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc save_results {} {
    global metrics_dir corner notes figures
    set path $metrics_dir/clock_[string tolower $corner].txt
    set file [open $path.new w]
    foreach line $notes { puts $file [list $line] }
    foreach line $figures { puts $file $line }
    close $file
    file rename -force $path.new $path
}

proc clock_bar {clock name} {
    global corner
    if {$name eq "port registers"} { return "within 30 ps of the mean" }
    return [expr {$clock eq "clk" && $corner eq "SS" ? "max at most 500 ps" : "no bar"}]
}

proc unmeasured {reason {clocks {clk apb_pclk}}} {
    global corner
    foreach clock $clocks {
        foreach name {insertion "port registers"} { figure "$clock $name $corner" "not measured: $reason" [clock_bar $clock $name] 0 }
    }
}

# DATABASE
if {![file exists $database]} {
    figure database "$database not found" "" 0
    finish
}
read_db $database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

if {$corner eq ""} {
    puts "metrics of $database"

    # CELL CLASSES
    set kinds [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
            if {[$master isBlock]} {
                set kind macro
            } elseif {![llength $signal_pins] || [string match ENDCAP* [$master getType]] ||
                      [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                set kind physical
            } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind]} {
                set kind other
            }
            dict set kinds [$master getName] $kind
        }
    }

    set count [dict create L 0 R 0 SL 0 other 0 physical 0 macro 0]
    set area [dict create L 0 R 0 SL 0 other 0 physical 0 macro 0]
    set physical_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [dict get $kinds [$master getName]]
        dict incr count $kind
        dict incr area $kind [expr {[$master getWidth] * [$master getHeight]}]
        if {$kind eq "physical" && [$master getName] ni $physical_masters} { lappend physical_masters [$master getName] }
    }
    set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL] + [dict get $count other]}]
    note "[dict get $count physical] physical-only cells (taps, fillers, decaps: [expr {[llength $physical_masters] ? [join [lsort $physical_masters] {, }] : {none}}]) are left out of the Vt mix and the cell area"

    # VT MIX
    foreach {flavour name bar} {L LVT "unrestricted" R RVT "unrestricted" SL SLVT "at most 32%"} {
        set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
        set ok [expr {$cells > 0 && ($flavour ne "SL" || $share <= 32.0)}]
        figure "$name cells" [format "%d of %d standard cells, %.1f%%" [dict get $count $flavour] $cells $share] $bar $ok
    }
    if {[dict get $count other]} {
        figure "cells of no Vt flavour" "[dict get $count other] of $cells standard cells" "none" 0
    }

    # UTILIZATION
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
    set cell_area [expr {([dict get $area L] + [dict get $area R] + [dict get $area SL] + [dict get $area other]) / $microns / $microns}]
    set macro_area [expr {[dict get $area macro] / $microns / $microns}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    figure utilization [format "%.1f%% (cells %.0f and macros %.0f um2 in a %.2f x %.2f um core)" \
        $utilization $cell_area $macro_area [expr {[$core dx] / $microns}] [expr {[$core dy] / $microns}]] "at most 70%" \
        [expr {$utilization <= 70.0}]

    # CLOCK CORNERS
    # Each corner is timed in a session of its own. With both corners in one
    # session, a pin's arrival is the worst of the two.
    foreach corner {SS FF} {
        set results $metrics_dir/clock_[string tolower $corner].txt
        set log $metrics_dir/clock_[string tolower $corner].log
        file delete $results
        set ::env(METRICS_CORNER) $corner
        set ::env(METRICS_DB) $database
        set ::env(METRICS_DIR) $metrics_dir
        catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 3 [info script] >& $log}
        if {![file exists $results]} {
            unmeasured "the $corner session ended early, see $log"
            continue
        }
        set file [open $results]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] == 1} {
                note [lindex $line 0]
            } else {
                figure {*}[lrange $line 0 2] [expr {[lindex $line 3] eq "PASS"}]
            }
        }
        close $file
    }
    finish
}

# LIBRARIES
# The kit links SIMPLE_RVT_FF 211120 to 250407, so the first match of each
# group is read.
puts "clock figures of $database at $corner"
set libraries {}
set missing {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set matches [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $matches]} { lappend libraries [lindex $matches 0] } else { lappend missing asap7sc7p5t_${group}_${vt}_$corner }
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    set path $platform_dir/lib/NLDM/$macro.lib
    if {[file exists $path]} { lappend libraries $path } else { lappend missing $macro }
}
if {[llength $missing]} {
    unmeasured "no Liberty for [join $missing {, }]"
    save_results
    finish
}
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }
source $platform_dir/setRC.tcl

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef $metrics_dir/[file rootname [file tail $database]]_[string tolower $corner].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    # The SDC chooses the port delays' reference register when it is read, so
    # it comes after the SPEF.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    note "parasitics extracted from the routed database with the kit's RC rules"
} else {
    # Estimated before the SDC, OpenROAD crashed in read_sdc.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    note "parasitics estimated from placement, clock wires on M5"
}

# MACRO CLOCK PINS
set macro_pins {}
foreach master [lsort -unique [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]} }]] {
    foreach inst [get_cells -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock]} { lappend macro_pins $pin }
        }
    }
}

# CLOCK FIGURES
# A pin's arrival is taken midway between its early and late arrival, which
# removes the 5% derate. The port budgets charge that derate separately.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} { return "" }
    return [expr {($early + $late) / 2.0}]
}

note "arrivals are taken midway between early and late, and the port registers are held against the mean over the registers alone"
set port_patterns {clk {px_* pose_*} apb_pclk {apb_*}}
set left_out {apb_pclk apb_presetn}
note "port registers lie on paths from or to px_* and pose_* (clk) and apb_* (apb_pclk),\
    and scan_*, test_mode, rst_n and apb_presetn are left out"
foreach clock {clk apb_pclk} {
    set clock_port [$block findBTerm $clock]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        unmeasured "no $clock port" $clock
        continue
    }
    set port_net [$clock_port getNet]
    set direct [llength [lmap iterm [$port_net getITerms] { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]} }]]
    if {$direct || ![llength [$port_net getITerms]]} {
        unmeasured "no tree, $direct clock pins on the $clock port net" $clock
        continue
    }

    set sinks [dict create]
    set registers [dict create]
    set gate_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set sinks [get_full_name $pin] [arrival $pin]
        dict set registers [get_full_name $pin] [dict get $sinks [get_full_name $pin]]
        if {[string match ICG* [get_property [$pin instance] ref_name]]} { dict set gate_pins [get_full_name $pin] 1 }
    }
    foreach pin $macro_pins {
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            dict set sinks [get_full_name $pin] [arrival $pin]
        }
    }
    set unclocked [dict keys [dict filter $sinks value {}]]
    if {![dict size $registers] || [llength $unclocked]} {
        set reason [expr {[llength $unclocked] ? "no arrival at [llength $unclocked] pins, first [lindex $unclocked 0]" : "no registers on $clock"}]
        unmeasured $reason $clock
        continue
    }

    set times [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set latest_pin [lindex [dict keys [dict filter $sinks value $latest]] 0]
    set bar [clock_bar $clock insertion]
    figure "$clock insertion $corner" \
        [format "min %.1f, mean %.1f, max %.1f ps (%s), %d register and %d macro clock pins" \
            [tcl::mathfunc::min {*}$times] $mean $latest $latest_pin [dict size $registers] [expr {[dict size $sinks] - [dict size $registers]}]] \
        $bar [expr {$bar eq "no bar" || $latest <= 500.0}]

    # SPREAD AND MACRO LEAD
    # Clock gates are tree sinks above their branches and are left out of the
    # spread. The macros are held against the mean of the flops.
    if {$clock eq "clk"} {
        set flops [dict create]
        dict for {name time} $registers {
            if {[dict exists $gate_pins $name]} continue
            dict set flops $name $time
        }
        set flop_times [dict values $flops]
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        set spread [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
        set bar [expr {$corner eq "SS" ? "at most 100 ps" : "no bar"}]
        figure "clk register spread $corner" \
            [format "%.1f ps over %d flops, mean %.1f ps" $spread [llength $flop_times] $flop_mean] \
            $bar [expr {$bar eq "no bar" || $spread <= 100.0}]
        set leads {}
        foreach pin [dict keys $sinks] {
            if {[dict exists $registers $pin]} continue
            lappend leads [expr {$flop_mean - [dict get $sinks $pin]}]
        }
        set bar [expr {$corner eq "SS" ? "25 to 75 ps" : "no bar"}]
        if {![llength $leads]} {
            figure "clk macro lead $corner" "not measured: no macro clock pin" $bar 0
        } else {
            set low [tcl::mathfunc::min {*}$leads]
            set high [tcl::mathfunc::max {*}$leads]
            figure "clk macro lead $corner" [format "%.1f to %.1f ps over %d macro clock pins" $low $high [llength $leads]] \
                $bar [expr {$bar eq "no bar" || ($low >= 25.0 && $high <= 75.0)}]
        }
    }

    # Capture pins of the input paths and launch pins of the output paths
    set ports [lmap port [get_ports [dict get $port_patterns $clock]] { expr {[get_name $port] in $left_out ? [continue] : $port} }]
    set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
    set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
    set port_pins [dict create]
    if {![llength $inputs] || ![llength $outputs]} {
        figure "$clock port registers $corner" "not measured: no data input or output port" [clock_bar $clock "port registers"] 0
        continue
    }
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [[$path_end pin] instance]
        if {$inst eq "NULL"} continue
        foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
            if {[dict exists $sinks [get_full_name $pin]]} { dict set port_pins [get_full_name $pin] 1 }
        }
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        foreach pin [[$path_end path] pins] {
            if {[dict exists $sinks [get_full_name $pin]]} { dict set port_pins [get_full_name $pin] 1 }
        }
    }

    set registers_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set worst ""
    set worst_offset 0.0
    foreach pin [dict keys $port_pins] {
        set offset [expr {[dict get $sinks $pin] - $registers_mean}]
        if {$worst eq "" || abs($offset) > abs($worst_offset)} {
            set worst $pin
            set worst_offset $offset
        }
    }
    if {$worst eq ""} {
        figure "$clock port registers $corner" "not measured: no register found on a port path" [clock_bar $clock "port registers"] 0
    } else {
        figure "$clock port registers $corner" \
            [format "%d pins, worst %s %+.1f ps from the register mean %.1f ps" [dict size $port_pins] $worst $worst_offset $registers_mean] \
            [clock_bar $clock "port registers"] [expr {abs($worst_offset) <= 30.0}]
    }
}

save_results
finish
