set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc read_text {path} {
    set channel [open $path]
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

# DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } else {
        lappend ports [$bterm getName]
    }
}
set ports [lsort $ports]
set supplies [lsort $supplies]
puts "database: die $die_width x $die_height um, [llength $ports] signal ports, supplies $supplies"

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
set pin_layers {}
set blocked {}
set section ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^  END } $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+USE (\w+) ;} $line -> use]} {
        dict set pin_use $section $use
    } elseif {$section ne "" && [regexp {^\s+LAYER (\w+) ;} $line -> layer]} {
        dict lappend pin_layers $section $layer
    } elseif {$section eq "OBS" && [regexp {^\s+RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;} $line -> right top]
              && $right == $width && $top == $height} {
        lappend blocked $layer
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
if {[lsort $lef_supplies] ne $supplies} {
    fail "bandicoot_aln.lef supply pins are [lsort $lef_supplies], the database's $supplies"
}
foreach supply $supplies {
    if {![dict exists $pin_layers $supply] || [lsort -unique [dict get $pin_layers $supply]] ne {M8 M9}} {
        fail "bandicoot_aln.lef pin $supply is not on M8 and M9"
    }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { lappend open_layers $layer }
}
if {[llength $open_layers]} {
    fail "bandicoot_aln.lef leaves $open_layers open over the block"
} else {
    puts "ok   bandicoot_aln.lef blocks M1 to M9 over the whole block, supply pins on M8 and M9"
}

# NETLIST
set verilog [read_text $views/bandicoot_aln.v]
set start [string first "module bandicoot_aln " $verilog]
set end [string first "(." $verilog $start]
if {$start < 0 || $end < 0} {
    fail "bandicoot_aln.v has no module bandicoot_aln with instances"
}
set declarations [string range $verilog $start $end]
set netlist_ports {}
foreach {match range name} [regexp -all -inline {(?:input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $declarations] {
    if {$range eq ""} {
        lappend netlist_ports $name
        continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
    }
}
compare_ports bandicoot_aln.v [lsort $netlist_ports] $ports
set macros [regexp -all {\n\s*(fakeram7_256x32|fakeram_256x64|fakeregfile_128x64)\s} $verilog]
set physical [regexp -all {\n\s*(TAPCELL|FILLER|DECAP)\w*\s} $verilog]
if {$macros != 10 || $physical != 0} {
    fail "bandicoot_aln.v holds $macros SRAM macros (10 expected) and $physical physical-only cells"
}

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

set loaded 1
foreach corner {ss ff} {
    set path $views/bandicoot_aln_$corner.lib
    if {[catch {read_liberty $path} message]} {
        fail "bandicoot_aln_$corner.lib does not read back: $message"
        set loaded 0
        continue
    }
    set cells [get_lib_cells -quiet bandicoot_aln_$corner/bandicoot_aln]
    if {[llength $cells] != 1} {
        fail "bandicoot_aln_$corner.lib has no cell bandicoot_aln in library bandicoot_aln_$corner"
        set loaded 0
        continue
    }
    set liberty_ports {}
    foreach pin [get_lib_pins bandicoot_aln_$corner/bandicoot_aln/*] {
        if {![$pin is_bus] && [get_name $pin] ni $supplies} { lappend liberty_ports [get_name $pin] }
    }
    compare_ports bandicoot_aln_$corner.lib [lsort $liberty_ports] $ports
}

# SS AGAINST FF
# Only the delay arcs (clock tree and clock to output) must be slower at SS.
# Setup and hold need not be, since the clock insertion delay enters them.
if {$loaded} {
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

if {$failures} {
    error "$failures view checks failed"
}
puts "views: all checks passed"
