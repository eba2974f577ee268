source flow/settings.tcl

set database [expr {[info exists ::env(WORST_DB)] ? $::env(WORST_DB) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(WORST_SPEF)] ? $::env(WORST_SPEF) : "[file dirname $database]/5_2_route.spef"}]
set report_dir [expr {[info exists ::env(WORST_DIR)] ? $::env(WORST_DIR) : "build/worst_paths"}]
set corner [expr {[info exists ::env(WORST_CORNER)] ? $::env(WORST_CORNER) : ""}]

# PATH CLASSES
# A path belongs to the first row whose start and end both match, and to
# "other" when none does. A name without a dot is a port, a name with a slash
# is a pin, and any other name is an instance of the flattened netlist. A
# register start is its instance, and an end is named by its data pin, so
# that the scan links into SI, timed in func as well, fall under "other".
set class_rows {
    {vote loop}
        {banks[*].vote_bank.r_data* banks[*].vote_bank.r2_data* banks[*].vote_bank.b1_hit_r* banks[*].vote_bank.b1_inc*}
        {banks[*].vote_bank.r_data*/D}
    {pixel input and px_ready}
        {px_valid px_sof px_data[*]}
        {}
    {pixel input and px_ready}
        {}
        {px_ready pixel_in.*/D}
    {pose record}
        {pose_ready}
        {}
    {pose record}
        {}
        {pose_valid pose_data[*] pose_out.*/D}
    {hash return}
        {hash_table.fetch_* hash_table.queue* hash_table.read_pointer* hash_table.write_pointer* hash_table.second_pending*}
        {}
    {refiner multipliers}
        {}
        {refiner.lane[*].product_xu*/D refiner.lane[*].product_yv*/D refiner.lane[*].product_xv*/D
         refiner.lane[*].product_yu*/D refiner.lane[*].product_xx*/D refiner.lane[*].product_yy*/D}
    {macro read data}
        {keypoint_list.list[*].ram.macro hash_table.banks[*].table_bank.macro banks[*].vote_bank.grid.macro}
        {}
}
set class_names {}
foreach {name starts ends} $class_rows {
    if {$name ni $class_names} { lappend class_names $name }
}
lappend class_names other

# LIBRARIES
# The same releases as the flow's corners, because the kit also links the RVT
# FF library under a second release name.
proc corner_libraries {corner} {
    global platform_dir
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
        lappend libraries $platform_dir/lib/NLDM/$macro.lib
    }
    return $libraries
}

proc missing_files {paths} {
    return [lmap path $paths { expr {[file exists $path] ? [continue] : [file tail $path]} }]
}

file mkdir $report_dir

if {$corner eq ""} {
    set problems {}
    set notes {}
    foreach path [list $database $spef] {
        if {![file exists $path]} { lappend problems "$path not found" }
    }

    set corners {SS FF}
    set tt_missing [missing_files [corner_libraries TT]]
    if {[llength $tt_missing]} {
        lappend notes "TT not timed, the kit has no [join $tt_missing {, }]"
    } else {
        lappend corners TT
    }

    # CORNER SESSIONS
    # Each corner is timed in a session of its own, two at a time with one
    # thread each. FF starts first, because it times hold alone and its slot
    # is the first to come free.
    proc start_session {corner} {
        global report_dir
        set name [string tolower $corner]
        file delete $report_dir/$name.txt
        set ::env(WORST_CORNER) $corner
        return [list $corner [open "|[list [info nameofexecutable] -no_init -no_splash -exit -threads 1 [info script]] >& $report_dir/$name.log" w]]
    }
    proc finish_session {session} {
        global failed_sessions
        lassign $session corner channel
        if {[catch {close $channel}]} { lappend failed_sessions $corner }
    }

    set started [clock seconds]
    set failed_sessions {}
    file delete $report_dir/worst_paths.rpt
    if {![llength $problems]} {
        set running {}
        foreach corner [concat FF [lsearch -all -inline -not -exact $corners FF]] {
            if {[llength $running] == 2} {
                finish_session [lindex $running 0]
                set running [lrange $running 1 end]
            }
            lappend running [start_session $corner]
        }
        foreach session $running { finish_session $session }
    }

    # REPORT
    set lines [list "WORST PATHS" \
        "database    $database" \
        "parasitics  $spef, read at every corner" \
        "mode        func (constraints/func.sdc), one session per corner: [join $corners {, }]" \
        "slack in ps, one path per endpoint, a start is a register, macro or port and an end is a pin or port"]
    foreach note $notes { lappend lines "note: $note" }
    foreach corner [expr {[llength $problems] ? {} : $corners}] {
        set log $report_dir/[string tolower $corner].log
        set section $report_dir/[string tolower $corner].txt
        if {![file exists $section]} {
            lappend problems "the $corner session ended without its section, see $log"
            continue
        }
        set file [open $section]
        set text [string trimright [read $file]]
        close $file
        lappend lines "" {*}[split $text \n]
        set found [lmap line [split $text \n] { expr {[string match "FAIL *" $line] ? [string range $line 5 end] : [continue]} }]
        if {![llength $found] && $corner in $failed_sessions} { lappend found "the $corner session failed, see $log" }
        lappend problems {*}$found
    }
    set problems [lsort -unique $problems]
    lappend lines ""
    if {[llength $problems]} {
        foreach problem $problems { lappend lines "FAIL $problem" }
    } else {
        lappend lines "PASS every class matched and every section was produced"
    }
    lappend lines "elapsed [expr {[clock seconds] - $started}] s"

    set file [open $report_dir/worst_paths.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {[llength $problems] ? 1 : 0}]
}

# SESSION OF ONE CORNER
set section {}
set failures 0
proc emit {line} {
    global section
    lappend section $line
}
proc fail {text} {
    global failures
    incr failures
    emit "FAIL $text"
}
proc save_section {} {
    global section report_dir corner failures
    set file [open $report_dir/[string tolower $corner].txt w]
    puts $file [join $section \n]
    close $file
    exit [expr {$failures ? 1 : 0}]
}

set libraries [corner_libraries $corner]
set missing [missing_files $libraries]
if {[llength $missing]} {
    fail "$corner: no Liberty for [join $missing {, }]"
    save_section
}

read_db $database
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }

# CLASS PATTERNS
proc resolve {name} {
    if {[string first / $name] >= 0} { return [get_pins -quiet $name] }
    if {[string first . $name] >= 0} { return [get_cells -quiet $name] }
    return [get_ports -quiet $name]
}

set rows {}
foreach {name starts ends} $class_rows {
    set row [list $name]
    foreach patterns [list $starts $ends] {
        set objects {}
        set names [dict create]
        foreach pattern $patterns {
            set found [resolve $pattern]
            if {![llength $found]} { fail "$name: $pattern matches nothing in the netlist" }
            lappend objects {*}$found
            foreach object $found { dict set names [get_full_name $object] 1 }
        }
        lappend row $objects $names
    }
    lappend rows $row
}
if {$failures} { save_section }

# TIMING
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc start_name {path_end} {
    set pin [[[$path_end path] start_path] pin]
    if {[sta::Pin_is_top_level_port $pin]} { return [get_full_name $pin] }
    return [get_full_name [$pin instance]]
}

proc classify {start end} {
    global rows
    foreach row $rows {
        lassign $row name start_objects start_names end_objects end_names
        if {([dict size $start_names] == 0 || [dict exists $start_names $start]) &&
            ([dict size $end_names] == 0 || [dict exists $end_names $end])} {
            return $name
        }
    }
    return other
}

# {slack start end class} for each path, worst first
proc path_list {path_ends} {
    set paths {}
    foreach path_end $path_ends {
        set start [start_name $path_end]
        set end [get_full_name [$path_end pin]]
        lappend paths [list [sta::time_sta_ui [$path_end slack]] $start $end [classify $start $end]]
    }
    return [lsort -real -index 0 $paths]
}

proc emit_paths {paths count {with_class 1}} {
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        lassign $path slack start end class
        if {$with_class} {
            emit [format "  %+8.1f  %-24s  %s -> %s" $slack $class $start $end]
        } else {
            emit [format "  %+8.1f  %s -> %s" $slack $start $end]
        }
    }
}

proc worst_setup {} {
    return [path_list [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
}

proc hold_section {} {
    global corner
    set paths [path_list [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1]]
    emit "$corner HOLD, FIVE WORST"
    if {![llength $paths]} {
        fail "$corner hold: no constrained path"
        return
    }
    emit_paths $paths 5 0
}

emit "$corner LIBRARIES: [expr {[llength $libraries] - 3}] cell libraries (LVT, RVT, SLVT) and three macro views"

# PARASITICS
# A driver that the SPEF leaves out must drive nothing, as the clock tree's
# dummy loads and unused inputs do.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set listing ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set listing unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set listing partial
    } elseif {$listing ne "" && [string trim $line] ne ""} {
        lappend $listing [string trim $line]
    }
}
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { lappend loaded $name }
}
emit "$corner PARASITICS: [llength $unannotated] drivers without parasitics, [llength $loaded] of them loaded"
if {[llength $loaded] || [llength $partial]} {
    set first [lindex [concat $loaded $partial] 0]
    fail "$corner parasitics: [llength $loaded] loaded drivers without and [llength $partial] with partial parasitics in $spef, first $first"
}
emit ""

if {$corner eq "FF"} {
    hold_section
    save_section
}

# OVERALL SETUP
set worst [worst_setup]
emit "$corner SETUP, TEN WORST"
if {![llength $worst]} { fail "$corner setup: no constrained path" }
emit_paths $worst 10
emit ""

if {$corner eq "TT"} {
    hold_section
    save_section
}

# SETUP BY CLASS
emit "$corner SETUP BY CLASS, TEN WORST OF EACH"
set by_class [dict create]
foreach row $rows {
    lassign $row name start_objects start_names end_objects end_names
    set options {}
    if {[llength $start_objects]} { lappend options -from $start_objects }
    if {[llength $end_objects]} { lappend options -to $end_objects }
    foreach path [path_list [find_timing_paths {*}$options -path_delay max -group_path_count 40 -endpoint_path_count 1]] {
        dict lappend by_class [lindex $path 3] $path
    }
}
foreach path $worst {
    if {[lindex $path 3] eq "other"} { dict lappend by_class other $path }
}
foreach name $class_names {
    set kept {}
    set ends [dict create]
    if {[dict exists $by_class $name]} {
        foreach path [lsort -real -index 0 [dict get $by_class $name]] {
            if {[dict exists $ends [lindex $path 2]]} continue
            dict set ends [lindex $path 2] 1
            lappend kept $path
        }
    }
    emit $name
    if {![llength $kept]} {
        fail "$name: no constrained setup path"
        continue
    }
    emit_paths $kept 10 0
}
emit ""

# VOTE LOOP
# The loop must close in one cycle with no exception, so every register path
# into R is listed and each must be a plain setup check from a clk edge to
# the next one. A false path would drop an endpoint, a multicycle path would
# move the capture edge, and a path delay replaces the capture edge with its
# own bound.
emit "$corner VOTE LOOP, REGISTER TO REGISTER"
lassign [lsearch -index 0 -inline $rows "vote loop"] name loop_starts start_names loop_ends end_names
set period [get_property [get_clocks clk] period]
# Path ends are freed by the next search, so they are read at once.
set other_timed {}
set loop_found [find_timing_paths -from $loop_starts -to $loop_ends -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set loop_paths [path_list $loop_found]
foreach path_end $loop_found {
    if {[$path_end is_path_delay] || ![$path_end is_check]} { lappend other_timed [get_full_name [$path_end pin]] }
}
set r_paths [path_list [find_timing_paths -from [get_cells -of_objects $loop_ends] -to $loop_ends -path_delay max -group_path_count 1 -endpoint_path_count 1]]

sta::redirect_string_begin
catch { report_checks -from $loop_starts -to $loop_ends -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format full_clock_expanded }
set text [sta::redirect_string_end]
set reported 0
set single_cycle 0
foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    incr reported
    set edges [regexp -all -inline {([-0-9.]+)\s+clock clk \(rise edge\)} $block]
    if {[llength $edges] == 4 && abs([lindex $edges 3] - [lindex $edges 1] - $period) < 0.01 && ![regexp {max_delay|min_delay} $block]} {
        incr single_cycle
    } elseif {[regexp {Endpoint: (\S+)} $block -> endpoint]} {
        lappend other_timed $endpoint
    }
}
set untimed [dict keys [dict remove $end_names {*}[lmap path $loop_paths { lindex $path 2 }]]]

if {![llength $loop_paths] || ![llength $r_paths]} {
    fail "vote loop: no constrained path into R"
} else {
    lassign [lindex $loop_paths 0] slack start end
    emit [format "  worst setup slack %+.1f ps, %s -> %s" $slack $start $end]
    lassign [lindex $r_paths 0] slack start end
    emit [format "  R to R alone      %+.1f ps, %s -> %s" $slack $start $end]
    emit "  [llength $loop_ends] R data pins, [llength $loop_paths] with a constrained path from R, R2 or B1, $single_cycle of $reported paths in report_checks launched and captured on clk rise [format %.0f $period] ps apart"
    if {[llength $untimed]} {
        fail "vote loop: [llength $untimed] of [llength $loop_ends] R data pins have no constrained path (false path or broken arc), first [lindex $untimed 0]"
    } elseif {[llength $other_timed] || $single_cycle != [llength $loop_ends]} {
        fail "vote loop: [expr {[llength $loop_ends] - $single_cycle}] of [llength $loop_ends] R data pins are not timed as one clk cycle (multicycle path or path delay), first [lindex $other_timed 0]"
    } else {
        emit "  no exception applies: no false path, multicycle path or path delay on any of them"
    }
}
emit ""

hold_section
save_section
