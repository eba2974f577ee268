source flow/views/libraries.tcl

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set views $::env(VIEWS_DIR)
set flat_file $views/work/flat_$corner.txt

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The commands of an SDC file, each on one line.
proc sdc_commands {path} {
    set text [read_text $path]
    regsub -all {\\\n\s*} $text { } text
    return [split $text \n]
}

# The delivered SDC without the driving cells on the clock ports. The model's
# clock arcs are scalar and see a sharp edge at the clock pins, so both runs
# take one there (Bandicoot-ALN integration notes, Hand-off views).
proc model_constraints {path} {
    set clocks {}
    set commands [sdc_commands $path]
    foreach command $commands {
        if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $command -> port]} { lappend clocks $port }
    }
    set kept {}
    foreach command $commands {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $command -> port] && $port in $clocks} continue
        lappend kept $command
    }
    return $kept
}

# Worst setup and hold slack of the paths that start at an input or end at an
# output, or "none" where no constrained path does.
proc port_slacks {skip} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in $skip} continue
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set paths [find_timing_paths $option $port -path_delay $delay]
            if {[llength $paths]} {
                dict set slacks $name $delay [format %.2f [get_property [lindex $paths 0] slack]]
            } else {
                dict set slacks $name $delay none
            }
        }
    }
    return $slacks
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend names [get_name $source] }
    }
    return $names
}

if {$side eq "flat"} {
    # FLAT RUN
    # The routed block with its parasitics and the delivered SDC of the function
    # mode, which is the committed one with its reference pins resolved, less
    # the drivers of the clock ports.
    read_db $::env(VIEWS_DB)
    foreach lib [corner_libraries [string toupper $corner]] {
        read_liberty $lib
    }
    read_spef $views/bandicoot_aln.spef
    write_text $views/work/model_check_flat_$corner.sdc [join [model_constraints $views/func.sdc] \n]\n
    read_sdc $views/work/model_check_flat_$corner.sdc
    report_worst_slack -max

    # REFERENCE ARRIVALS
    # The port delays count from the clock arrival at a reference register, late
    # for the max delays and early for the min delays.
    set reference {}
    foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read_text $views/func.sdc]]] {
        regexp {\{([^\}]+)\}} $pin -> pin
        dict set reference $pin [list \
            [format %.2f [get_property [get_pins $pin] arrival_max_rise]] \
            [format %.2f [get_property [get_pins $pin] arrival_min_rise]]]
    }

    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
    }
    set slacks [port_slacks [concat $supplies [clock_ports]]]
    write_text $flat_file [list reference $reference slacks $slacks]\n
    puts "flat run at [string toupper $corner]: [dict size $slacks] ports, reference arrivals $reference"
    exit
}

# TOP-LEVEL RUN
# A top cell whose only instance is the block, read from its abstract and its
# late and early Liberty views, with the port budgets of the function mode on
# the top ports.
set tolerance $::env(VIEWS_SLACK_TOLERANCE)
set flat [read_text $flat_file]
set reference [dict get $flat reference]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef] { read_lef $lef }
read_lef $views/bandicoot_aln.lef
foreach lib [corner_libraries [string toupper $corner]] {
    if {[string match *INVBUF* [file tail $lib]]} { read_liberty $lib }
}
read_liberty -max $views/bandicoot_aln_$corner.lib
read_liberty -min $views/bandicoot_aln_${corner}_early.lib

# TOP NETLIST
set widths {}
set directions {}
foreach pin [get_lib_pins bandicoot_aln_$corner/bandicoot_aln/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    set index ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict set directions $name [get_property $pin direction]
    if {$index ne "" && (![dict exists $widths $name] || [dict get $widths $name] <= $index)} {
        dict set widths $name [expr {$index + 1}]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set netlist "module top ([join [dict keys $directions] {, }]);\n[join $declarations \n]\n\n"
append netlist "  bandicoot_aln block (\n[join $connections ,\n]\n  );\nendmodule\n"
write_text $views/work/top.v $netlist
read_verilog $views/work/top.v
link_design top

# TOP-LEVEL CONSTRAINTS
# The same constraints with each port delay moved from the reference register to
# the clock edge at the pin. The derates are left out, because the model holds them.
# A Liberty arc always counts the block's clock latency, so the asynchronous
# reset inputs, bounded in the block with -ignore_clock_latency, are timed here
# as synchronous inputs.
set constraints {}
set synchronous {}
foreach line [model_constraints $views/func.sdc] {
    if {[regexp {^(current_design|set_timing_derate)\s} $line]} continue
    if {[regexp {^set_max_delay .*-ignore_clock_latency .*-from \[get_ports \{([^\}]+)\}\]} $line -> port]} {
        lappend synchronous $port
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> direction value head pin tail]} {
        if {![dict exists $reference $pin]} { error "no reference arrival for $pin" }
        set arrival [lindex [dict get $reference $pin] [expr {[string match "*-max *" $line] ? 0 : 1}]]
        set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format "set_%s_delay %.2f %s%s" $direction $value $head $tail]
    }
    lappend constraints $line
}
write_text $views/work/model_check_top_$corner.sdc [join $constraints \n]\n
read_sdc $views/work/model_check_top_$corner.sdc

set top [port_slacks [clock_ports]]

# COMPARISON
set flat_slacks [dict get $flat slacks]
set failures {}
set compared 0
set worst {max 0 min 0}
set rows {}
foreach name [lsort -dictionary [dict keys $flat_slacks]] {
    if {![dict exists $top $name]} {
        lappend failures "$name has no port at the top level"
        continue
    }
    set row [format "%-16s" $name]
    foreach delay {max min} {
        set a [dict get $flat_slacks $name $delay]
        set b [dict get $top $name $delay]
        if {$a eq "none" || $b eq "none"} {
            if {$a ne $b} { lappend failures "$name $delay: flat $a, top level $b" }
            append row [format " %9s %9s %8s" $a $b -]
            continue
        }
        set difference [expr {$b - $a}]
        append row [format " %9.2f %9.2f %8.2f" $a $b $difference]
        if {$name in $synchronous} {
            if {$difference > 0} { lappend failures "$name $delay: top level $b above flat $a" }
            continue
        }
        incr compared
        if {abs($difference) > abs([dict get $worst $delay])} { dict set worst $delay $difference }
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: flat %.2f, top level %.2f, %+.2f ps" $name $delay $a $b $difference]
        }
    }
    lappend rows $row
}

set report [format "%-16s %9s %9s %8s %9s %9s %8s\n" port "setup" "" "" "hold" "" ""]
append report [format "%-16s %9s %9s %8s %9s %9s %8s\n" "" flat top diff flat top diff]
append report [join $rows \n]\n\n
append report "corner [string toupper $corner], $compared slacks compared, tolerance $tolerance ps\n"
append report [format "largest difference: setup %+.2f ps, hold %+.2f ps\n" [dict get $worst max] [dict get $worst min]]
append report "timed as synchronous inputs at the top level (top level at most flat): $synchronous\n"
append report "reference arrivals (late, early): $reference\n"
if {$compared == 0} { lappend failures "no port slack compared" }
foreach failure $failures { append report "FAIL $failure\n" }
write_text $views/work/model_check_$corner.rpt $report
puts [join [lrange [split $report \n] end-[expr {[llength $failures] + 5}] end] \n]

if {[llength $failures]} {
    error "[llength $failures] failures in comparing the [string toupper $corner] views with the flat run (tolerance $tolerance ps)"
}
