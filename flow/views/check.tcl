source flow/views/libraries.tcl

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc read_text {path} {
    set channel [open $path]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# Names missing on either side, at most a few of each.
proc compare_ports {view found expected} {
    set missing {}
    foreach name $expected {
        if {$name ni $found} { lappend missing $name }
    }
    set extra {}
    foreach name $found {
        if {$name ni $expected} { lappend extra $name }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "$view ports: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    } else {
        puts "ok   $view has the [llength $expected] signal ports of the database"
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# Area covered by a set of rectangles, which may overlap.
proc union_area {rects} {
    set cuts {}
    foreach rect $rects { lappend cuts [lindex $rect 0] [lindex $rect 2] }
    set cuts [lsort -real -unique $cuts]
    set area 0.0
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        set spans {}
        foreach rect $rects {
            if {[lindex $rect 0] < $to && [lindex $rect 2] > $from} {
                lappend spans [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set edge -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $edge)}]
            if {$high > $low} { set area [expr {$area + ($high - $low) * ($to - $from)}] }
            set edge [expr {max($edge, $high)}]
        }
    }
    return $area
}

# HAND-OFF SET
set hand_off {bandicoot_aln.gds bandicoot_aln.lef bandicoot_aln.v bandicoot_aln_physical.v bandicoot_aln.spef
    bandicoot_aln_ss.lib bandicoot_aln_ss_early.lib bandicoot_aln_ff.lib bandicoot_aln_ff_early.lib func.sdc shift.sdc}
foreach file $hand_off {
    if {![file exists $views/$file] || [file size $views/$file] == 0} {
        fail "$file is missing or empty"
    }
}
if {$failures} {
    error "$failures views missing, none checked"
}

# DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set ports {}
set supplies {}
set supply_type {}
set port_box {}
set unconnected {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        dict set supply_type $name [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
        continue
    }
    lappend ports $name
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} { lappend unconnected $name }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect {}
            foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                lappend rect [expr {$value / double($dbu)}]
            }
            dict lappend port_box $name [list [[$box getTechLayer] getName] {*}$rect]
        }
    }
}
set ports [lsort $ports]
set supplies [lsort $supplies]
set south_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < [$die dy] / 2} {
            lappend south_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$inst getName]]
        }
    }
}
puts "database: die $die_width x $die_height um, [llength $ports] signal ports ([llength $unconnected] unconnected inside), supplies $supplies"

# ABSTRACT
set lef [read_text $views/bandicoot_aln.lef]
set width 0
set height 0
if {![regexp {\nMACRO bandicoot_aln\n} $lef] || ![regexp {\n  CLASS BLOCK ;\n} $lef]
    || ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;\n} $lef -> width height]} {
    fail "bandicoot_aln.lef has no block macro bandicoot_aln with a size"
} elseif {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "bandicoot_aln.lef is $width x $height um, the die $die_width x $die_height um"
} else {
    puts "ok   bandicoot_aln.lef is $width x $height um, as the die"
}
set pin_use {}
set pin_shapes {}
set obstructions {}
set section ""
set layer ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^  END } $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+USE (\w+) ;} $line -> use]} {
        dict set pin_use $section $use
    } elseif {$section ne "" && [regexp {^\s+LAYER (\w+) ;} $line -> layer]} {
    } elseif {$section ne "" && [regexp {^\s+RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} {
        if {$section eq "OBS"} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } else {
            dict lappend pin_shapes $section [list $layer $x0 $y0 $x1 $y1]
        }
    }
}
set lef_signals {}
set lef_supplies {}
dict for {name use} $pin_use {
    if {$use in {POWER GROUND}} {
        lappend lef_supplies $name
    } else {
        lappend lef_signals $name
    }
}
compare_ports bandicoot_aln.lef [lsort $lef_signals] $ports

# Pins by edge and layer, as the pin table of the specification (Floorplan, Pins).
proc expected_edge {name} {
    switch -regexp -- $name {
        {^px_} { return {west M4} }
        {^pose_} { return {east M4} }
        {^(clk|rst_n)$} { return {north M5} }
        {^(apb_|test_mode$|scan_en$|scan_in|scan_out)} { return {south M5} }
    }
    return {none none}
}
set edge_count {west 0 east 0 south 0 north 0}
set misplaced {}
set in_front {}
foreach name $lef_signals {
    lassign [expected_edge $name] edge layer
    set shapes [dict get $pin_shapes $name]
    if {[llength $shapes] != 1} {
        lappend misplaced "$name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
    set touches [dict create west [expr {$x0 == 0}] east [expr {abs($x1 - $width) < 0.0005}] \
        south [expr {$y0 == 0}] north [expr {abs($y1 - $height) < 0.0005}]]
    if {$edge eq "none" || $shape_layer ne $layer || ![dict get $touches $edge]} {
        lappend misplaced "$name on $shape_layer at $x0 $y0, not on the $edge edge on $layer"
        continue
    }
    dict incr edge_count $edge
    set stored [lindex [dict get $port_box $name] 0]
    foreach a [lindex $shapes 0] b $stored {
        if {$a ne $b && (![string is double $a] || abs($a - $b) > 0.0005)} {
            lappend misplaced "$name at [lrange [lindex $shapes 0] 1 end], the database at [lrange $stored 1 end]"
            break
        }
    }
    set centre [expr {($x0 + $x1) / 2}]
    if {$edge eq "north" && abs($centre - $width / 2) > 4.0} {
        lappend misplaced "$name at x $centre um, more than 4 um from the north centre"
    }
    if {$edge eq "south"} {
        foreach macro $south_macros {
            lassign $macro left right macro_name
            if {$centre > $left && $centre < $right} { dict lappend in_front [string map {\\ ""} $macro_name] $name }
        }
    }
}
if {[llength $misplaced]} {
    fail "bandicoot_aln.lef: [llength $misplaced] pins off the pin table ([lrange $misplaced 0 3])"
} elseif {$edge_count ne {west 67 east 130 south 139 north 2}} {
    fail "bandicoot_aln.lef pins by edge are $edge_count, the pin table west 67 east 130 south 139 north 2"
} else {
    puts "ok   bandicoot_aln.lef pins by edge and layer as the pin table ($edge_count), at the database positions"
}
if {[dict size $in_front]} {
    set counts [lmap {macro names} $in_front {format "%d in front of %s" [llength $names] $macro}]
    fail "bandicoot_aln.lef south pins not between the south macros: [join $counts {, }]"
} else {
    puts "ok   bandicoot_aln.lef south pins all between the south macros"
}

# Supply straps 1.6 um wide at 10.8 um on M8 and 21.6 um on M9 for each net (Power grid).
set strap_pitch {M8 10.8 M9 21.6}
if {[lsort $lef_supplies] ne $supplies} {
    fail "bandicoot_aln.lef supply pins are [lsort $lef_supplies], the database's $supplies"
}
set straps_ok 1
foreach supply $supplies {
    set by_layer {}
    foreach shape [expr {[dict exists $pin_shapes $supply] ? [dict get $pin_shapes $supply] : {}}] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "M9"} {
            dict lappend by_layer M9 [list [expr {$x1 - $x0}] [expr {($x0 + $x1) / 2}]]
        } else {
            dict lappend by_layer $layer [list [expr {$y1 - $y0}] [expr {($y0 + $y1) / 2}]]
        }
    }
    if {[lsort [dict keys $by_layer]] ne {M8 M9}} {
        fail "bandicoot_aln.lef pin $supply is on [lsort [dict keys $by_layer]], not on M8 and M9"
        set straps_ok 0
        continue
    }
    dict for {layer straps} $by_layer {
        set centres [lsort -real [lmap strap $straps {lindex $strap 1}]]
        foreach strap $straps {
            if {abs([lindex $strap 0] - 1.6) > 0.0005} {
                fail "bandicoot_aln.lef $supply strap on $layer is [lindex $strap 0] um wide"
                set straps_ok 0
            }
        }
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
            if {abs($b - $a - [dict get $strap_pitch $layer]) > 0.0005} {
                fail "bandicoot_aln.lef $supply straps on $layer at $a and $b um"
                set straps_ok 0
            }
        }
    }
}
if {$straps_ok} {
    puts "ok   bandicoot_aln.lef supply pins are straps on M8 and M9, 1.6 um wide at 10.8 and 21.6 um"
}

# Obstructions close M1 to M7 but for an opening of at most two tracks around
# each signal pin, and leave the supply pins on M8 and M9 open.
set outline [list 0 0 $width $height]
set tech [[ord::get_db] getTech]
set obstructions_ok 1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set allowed 0.0
    set covered {}
    foreach name $lef_signals {
        foreach shape [dict get $pin_shapes $name] {
            if {[lindex $shape 0] ne $layer} continue
            lassign $shape - x0 y0 x1 y1
            set allowed [expr {$allowed + (min($x1 - $x0, $y1 - $y0) + 4 * $pitch) * (max($x1 - $x0, $y1 - $y0) + 2 * $pitch)}]
            foreach rect $rects {
                if {[overlaps $rect [lrange $shape 1 end]]} { lappend covered $name }
            }
        }
    }
    set outside 0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 < 0 || $y0 < 0 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005} { incr outside }
    }
    set open [expr {$width * $height - [union_area $rects]}]
    if {[llength $covered] || $outside || $open > $allowed + 1e-6} {
        fail [format "bandicoot_aln.lef %s: %d pins under an obstruction (%s), %d rectangles outside, %.3f um2 open for %.3f um2 of pin openings" \
            $layer [llength $covered] [lrange $covered 0 2] $outside $open $allowed]
        set obstructions_ok 0
    }
}
foreach layer {M8 M9} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach supply $supplies {
        foreach shape [dict get $pin_shapes $supply] {
            if {[lindex $shape 0] ne $layer} continue
            foreach rect $rects {
                if {[overlaps $rect [lrange $shape 1 end]]} {
                    fail "bandicoot_aln.lef obstruction on $layer covers the $supply pin at [lrange $shape 1 end]"
                    set obstructions_ok 0
                    break
                }
            }
        }
    }
}
if {$obstructions_ok} {
    puts "ok   bandicoot_aln.lef obstructs M1 to M7 over the block but at the signal pins, supply pins open on M8 and M9"
}

# NETLISTS
proc netlist_ports {verilog} {
    set start [string first "module bandicoot_aln " $verilog]
    set end [string first "(." $verilog $start]
    if {$start < 0 || $end < 0} { return {} }
    set found {}
    foreach {match range name} [regexp -all -inline {(?:input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} [string range $verilog $start $end]] {
        if {$range eq ""} {
            lappend found $name
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> msb lsb
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend found "$name\[$bit\]"
        }
    }
    return [lsort $found]
}

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
set instances 0
set physical_instances 0
foreach inst [$block getInsts] {
    incr instances
    if {[[$inst getMaster] getName] in $physical_masters} { incr physical_instances }
}

proc count_instances {verilog masters} {
    set all 0
    set physical 0
    foreach {match master} [regexp -all -inline -line {^\s+(\w+)\s+\S+\s+\(} $verilog] {
        incr all
        if {$master in $masters} { incr physical }
    }
    return [list $all $physical]
}

set verilog [read_text $views/bandicoot_aln.v]
compare_ports bandicoot_aln.v [netlist_ports $verilog] $ports
set macros [regexp -all {\n\s*(fakeram7_256x32|fakeram_256x64|fakeregfile_128x64)\s} $verilog]
lassign [count_instances $verilog $physical_masters] all physical
if {$macros != 10 || $physical != 0 || $all != $instances - $physical_instances} {
    fail "bandicoot_aln.v holds $all instances, $macros SRAM macros (10 expected) and $physical physical-only cells"
} else {
    puts "ok   bandicoot_aln.v holds the $all logical instances with the 10 SRAM macros"
}

set verilog [read_text $views/bandicoot_aln_physical.v]
set found [netlist_ports $verilog]
compare_ports bandicoot_aln_physical.v [lsort [lmap name $found {expr {$name in $supplies ? [continue] : $name}}]] $ports
set supply_ports [lmap name $supplies {expr {$name in $found ? $name : [continue]}}]
lassign [count_instances $verilog $physical_masters] all physical
if {$supply_ports ne $supplies || $all != $instances || $physical != $physical_instances} {
    fail "bandicoot_aln_physical.v has supply ports $supply_ports, $all instances and $physical physical-only cells, the database $instances and $physical_instances"
} else {
    puts "ok   bandicoot_aln_physical.v holds all $all instances, $physical of them physical-only, and ports $supplies"
}
unset verilog

# PARASITICS
set channel [open $views/bandicoot_aln.spef]
set design ""
set spef_nets 0
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    } elseif {$design eq ""} {
        regexp {^\*DESIGN "(\S+)"} $line -> design
    }
}
close $channel
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
if {$design ne "bandicoot_aln" || $spef_nets == 0 || $spef_nets < $routed_nets} {
    fail "bandicoot_aln.spef is for design '$design' with $spef_nets nets, the database has $routed_nets routed"
} else {
    puts "ok   bandicoot_aln.spef holds $spef_nets nets for $routed_nets routed in the database"
}

# CONSTRAINTS
foreach mode {func shift} {
    set sdc [read_text $views/$mode.sdc]
    set clocks [regexp -all -line {^create_clock -name (clk|apb_pclk) } $sdc]
    set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $sdc]
    if {$clocks != 2 || $referenced == 0 || [regexp -line {^\s*source } $sdc]} {
        fail "$mode.sdc has $clocks of the two clocks, $referenced port delays from a clock pin, or sources a file"
    } else {
        puts "ok   $mode.sdc has both clocks and $referenced port delays from the mean clock arrival"
    }
    set supply_lines 0
    foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $sdc] {
        foreach name $names {
            if {$name in $supplies} { incr supply_lines }
        }
    }
    set paths [regexp -all -inline {[\s\{"]/[\w.-]+/\S*} $sdc]
    if {$supply_lines || [llength $paths]} {
        fail "$mode.sdc names a supply port $supply_lines times and holds [llength $paths] file paths ([lrange $paths 0 1])"
    } else {
        puts "ok   $mode.sdc constrains no supply port and names no file path"
    }
}

# LIBERTY READ BACK
proc delay_tables {path} {
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
            if {![regexp {^\s*values\("([-0-9.,\s]+)"\);\s*$} $line -> numbers]} {
                close $channel
                error "$path: table values not on one line: [string trim $line]"
            }
            dict lappend tables [list $pin $related $type $table] {*}[split [string map {" " ""} $numbers] ,]
            set table ""
        }
    }
    close $channel
    return $tables
}

# Capacitance of every bit pin, from the text, since the bus groups carry none.
proc pin_capacitances {text} {
    set found {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
            dict set found $pin $value
            set pin ""
        }
    }
    return $found
}

# Voltage and temperature of the kit's libraries at a corner.
proc kit_conditions {corner} {
    set text [read_text [lindex [corner_libraries [string toupper $corner]] 0]]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
        error "no nominal conditions in the kit's [string toupper $corner] libraries"
    }
    return [list $voltage $temperature]
}

set loaded 1
foreach library {ss ss_early ff ff_early} {
    set corner [lindex [split $library _] 0]
    set view bandicoot_aln_$library.lib
    set path $views/$view
    if {[catch {read_liberty $path} message]} {
        fail "$view does not read back: $message"
        set loaded 0
        continue
    }
    set cells [get_lib_cells -quiet bandicoot_aln_$library/bandicoot_aln]
    if {[llength $cells] != 1} {
        fail "$view has no cell bandicoot_aln in library bandicoot_aln_$library"
        set loaded 0
        continue
    }
    set liberty_ports {}
    foreach pin [get_lib_pins bandicoot_aln_$library/bandicoot_aln/*] {
        if {![$pin is_bus]} { lappend liberty_ports [get_name $pin] }
    }
    compare_ports $view [lsort $liberty_ports] $ports

    # Supply pins, conditions and area
    set text [read_text $path]
    lassign [kit_conditions $corner] voltage temperature
    set problems {}
    foreach supply $supplies {
        set type [dict get $supply_type $supply]
        set level [expr {$type eq "primary_ground" ? 0.0 : $voltage}]
        if {![regexp "pg_pin\\(\"$supply\"\\) .\\s*voltage_name : $supply;\\s*pg_type : $type;" $text]} {
            lappend problems "$supply is no $type pg_pin"
        }
        if {![regexp "voltage_map \\($supply, (\[0-9.\]+)\\);" $text -> mapped] || abs($mapped - $level) > 1e-6} {
            lappend problems "$supply is not mapped to $level V"
        }
    }
    if {![regexp {\n\s*default_operating_conditions : (\w+);} $text -> condition]
        || ![regexp "operating_conditions \\($condition\\) .\\s*process : \[0-9.\]+;\\s*voltage : (\[0-9.\]+);\\s*temperature : (\[-0-9.\]+);" $text -> model_voltage model_temperature]
        || abs($model_voltage - $voltage) > 1e-6 || abs($model_temperature - $temperature) > 1e-6} {
        lappend problems "operating conditions not at the kit's $voltage V and $temperature C"
    }
    set area [get_property $cells area]
    if {abs($area - $die_width * $die_height) > 0.01} {
        lappend problems "area $area um2 for an outline of [expr {$die_width * $die_height}] um2"
    }
    set related [regexp -all {related_power_pin : "\w+";\s*related_ground_pin : "\w+";} $text]
    if {$related != [llength $ports]} {
        lappend problems "$related of [llength $ports] signal pins name their supply pins"
    }
    if {[llength $problems]} {
        fail "$view: [join $problems {, }]"
    } else {
        puts "ok   $view has $supplies as supply pins at $voltage V, $temperature C, and the outline's area of $area um2"
    }

    # Port capacitance and clock insertion
    set capacitance [pin_capacitances $text]
    set missing {}
    foreach name $ports {
        if {![dict exists $capacitance $name] || ([dict get $capacitance $name] <= 0 && $name ni $unconnected)} {
            lappend missing $name
        }
    }
    set tables [delay_tables $path]
    set insertion {}
    foreach clock {clk apb_pclk} {
        foreach type {min_clock_tree_path max_clock_tree_path} {
            foreach table {cell_rise cell_fall} {
                set key [list $clock "" $type $table]
                if {![dict exists $tables $key]} {
                    lappend missing "$clock $type $table"
                } else {
                    dict lappend insertion $clock {*}[dict get $tables $key]
                }
            }
        }
    }
    if {[llength $missing]} {
        fail "$view lacks [llength $missing] port capacitances or clock tree arcs ([lrange $missing 0 3])"
    } else {
        set clk_times [dict get $insertion clk]
        puts [format "ok   %s has every port capacitance and the clock insertion of clk (%.1f to %.1f ps) and apb_pclk" \
            $view [tcl::mathfunc::min {*}$clk_times] [tcl::mathfunc::max {*}$clk_times]]
        # The insertion limit of the specification (Clock tree) holds at SS.
        if {$corner eq "ss" && [tcl::mathfunc::max {*}$clk_times] > 500} {
            fail "$view puts the clk insertion delay above 500 ps"
        }
    }
}

# SS AGAINST FF, EARLY AGAINST LATE
# Only the delay arcs (clock tree and clock to output) must be slower at SS.
# Setup and hold need not be, since the clock insertion delay enters them.
if {$loaded} {
    foreach corner {ss ff} {
        set late [delay_tables $views/bandicoot_aln_$corner.lib]
        set early [delay_tables $views/bandicoot_aln_${corner}_early.lib]
        set compared 0
        set later {}
        dict for {key values} $late {
            if {[lindex $key 2] ni {rising_edge falling_edge}} continue
            if {![dict exists $early $key]} {
                lappend later "[join $key /] missing"
                continue
            }
            foreach late_value $values early_value [dict get $early $key] {
                incr compared
                if {$early_value > $late_value} { lappend later [join $key /] }
            }
        }
        if {$compared == 0 || [llength $later]} {
            fail "bandicoot_aln_${corner}_early.lib: [llength $later] of $compared clock-to-output delays later than the late view ([lrange $later 0 2])"
        } else {
            puts "ok   bandicoot_aln_${corner}_early.lib: none of $compared clock-to-output delays later than in bandicoot_aln_$corner.lib"
        }
    }

    set slow [delay_tables $views/bandicoot_aln_ss.lib]
    set fast [delay_tables $views/bandicoot_aln_ff.lib]
    set compared 0
    set faster 0
    set ratio 1e9
    dict for {key values} $slow {
        if {[lindex $key 2] ni {rising_edge falling_edge max_clock_tree_path min_clock_tree_path}} continue
        if {![dict exists $fast $key] || [llength [dict get $fast $key]] != [llength $values]} {
            fail "arc [join $key /] differs between the SS and FF models"
            continue
        }
        foreach slow_value $values fast_value [dict get $fast $key] {
            incr compared
            if {$slow_value <= $fast_value} {
                incr faster
            } else {
                set ratio [expr {min($ratio, $slow_value / $fast_value)}]
            }
        }
    }
    if {$compared == 0} {
        fail "no delay arcs found to compare in the SS and FF models"
    } elseif {$faster} {
        fail "$faster of $compared delay values are not slower at SS than at FF"
    } else {
        puts [format "ok   all %d delay values are slower at SS than at FF (at least %.2f times)" $compared $ratio]
    }
}

# LAYOUT
# KLayout reads the stream and reports its top cells, outline and empty cells.
if {[catch {exec klayout -b -r flow/views/gds_cells.py -rd gds=$views/bandicoot_aln.gds 2>@1} result]} {
    fail "bandicoot_aln.gds could not be read: [lindex [split $result \n] end]"
} elseif {![regexp -line {^top (.*)$} $result -> tops] || ![regexp -line {^bbox (\S+) (\S+) (\S+) (\S+)$} $result -> x0 y0 x1 y1]
          || ![regexp -line {^empty ?(.*)$} $result -> empty]} {
    fail "bandicoot_aln.gds: no report from KLayout"
} elseif {$tops ne "bandicoot_aln" || abs($x0) > 0.0005 || abs($y0) > 0.0005
          || abs($x1 - $die_width) > 0.0005 || abs($y1 - $die_height) > 0.0005} {
    fail "bandicoot_aln.gds has top cells $tops over $x0 $y0 $x1 $y1"
} elseif {[lsort $empty] ne {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}} {
    fail "bandicoot_aln.gds has empty cells '$empty', the SRAM macros expected"
} else {
    puts "ok   bandicoot_aln.gds has top cell bandicoot_aln over the die, SRAM macros as empty cells"
}

if {$failures} {
    error "$failures view checks failed"
}
puts "views: all checks passed"
