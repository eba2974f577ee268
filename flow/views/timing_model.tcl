source flow/views/libraries.tcl

# One corner a session. With both loaded, the fast model took the slow
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
foreach lib [corner_libraries [string toupper $corner]] {
    read_liberty $lib
}
read_spef $views/bandicoot_aln.spef

# The constraints come from a copy of the function mode without set_driving_cell
# and set_load (see the views rules).
set ::clock_tree_built 1
read_sdc $views/work/func_model.sdc

set raw $views/work/bandicoot_aln_${corner}_raw.lib
write_timing_model -library_name bandicoot_aln_$corner -cell_name bandicoot_aln $raw
set channel [open $raw]
set raw_lines [split [read $channel] \n]
close $channel

# MEASURED ARCS
# write_timing_model leaves the timing derates out of the setup and hold arcs,
# takes the clock-to-output delays from the late paths only and leaves out the
# wire to the pin. That made a top-level run optimistic by 20 to 30 ps in setup
# and hold at the inputs, and hold at the chip optimistic by the derate and by
# any shorter path to an output. The arcs are measured in this session instead,
# and only the form of the model is kept.
set clock_pin {}
set pin_clock {}
foreach clock [all_clocks] {
    set source [get_name [lindex [get_property $clock sources] 0]]
    dict set clock_pin [get_name $clock] $source
    dict set pin_clock $source [get_name $clock]
}
set measured {}

# Setup and hold: the slack of each input with no external delay and no clock
# uncertainty, to registers of the clock of the arc, for each slew of the
# table at the pin. Setup is the period less the setup slack and hold the
# negative hold slack. The inputs bounded by set_max_delay keep the scalar arcs
# that write_timing_model gave them.
set slews {5 10 20 40 80 160}
set bounded {}
set channel [open $views/work/func_model.sdc]
foreach {match port} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} [read $channel]] {
    lappend bounded $port
}
close $channel
set arcs {}
set pin ""
foreach line $raw_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line]} {
        if {[list $pin $related] ni $arcs} { lappend arcs [list $pin $related] }
    }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach arc $arcs {
    lassign $arc pin related
    if {$pin in $bounded} continue
    set clock [dict get $pin_clock $related]
    set port [get_ports $pin]
    set_input_delay 0 -clock [get_clocks $clock] $port
    foreach slew $slews {
        set_input_transition $slew $port
        foreach edge {rise fall} {
            foreach delay {max min} type {setup_rising hold_rising} {
                set worst ""
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 4] {
                    if {[get_name [get_property $path_end endpoint_clock]] ne $clock} continue
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                if {$worst eq ""} continue
                set value [expr {$delay eq "max" ? [get_property [get_clocks $clock] period] - $worst : -$worst}]
                dict lappend measured [list $type $pin $related $edge] $value
            }
        }
    }
}

# Clock to output: the latest and the earliest arrival at each output with
# each load of the model's table on it, from each clock. The late values go into
# the view of the corner and the early ones into its early view.
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
        [join [lrange $raw_lines 0 40] \n] -> loads]} {
    error "$raw: no load template"
}
set loads [lmap load [split $loads ,] {string trim $load}]
set outputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} { lappend outputs $port }
}
foreach load $loads {
    set_load -pin_load $load $outputs
    set found {}
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach delay {max min} {
                foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 4] {
                    set clock [dict get $clock_pin [get_name [get_property $path_end startpoint_clock]]]
                    set key [list $delay [get_name $port] $clock $edge]
                    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
                    if {![dict exists $found $key]
                        || ($delay eq "max" ? $arrival > [lindex [dict get $found $key] 0] : $arrival < [lindex [dict get $found $key] 0])} {
                        dict set found $key [list $arrival [get_property $port slew_${delay}_$edge]]
                    }
                }
            }
        }
    }
    dict for {key value} $found { dict lappend measured $key $value }
}

proc replace_tables {lines delay} {
    global measured loads slews bounded
    set output {}
    set template 0
    set pin ""
    set related ""
    set type ""
    set table ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^(\s*)type \(} $line -> indent] && !$template} {
            lappend output "${indent}lu_table_template(constraint_template) \{" \
                "${indent}  variable_1 : constrained_pin_transition;" \
                "${indent}  index_1(\"[join [lmap slew $slews {format %.5f $slew}] {, }]\");" \
                "${indent}\}"
            set template 1
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^(\s*)((rise|fall)_constraint)\(scalar\)} $line -> indent table]
                  && $type in {setup_rising hold_rising} && $pin ni $bounded} {
            set line "${indent}$table\(constraint_template) \{"
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {$type in {rising_edge falling_edge}} {
                set key [list $delay $pin $related $edge]
                if {![dict exists $measured $key] || [llength [dict get $measured $key]] != [llength $loads]} {
                    error "no $delay arrival at $pin from $related for every load"
                }
                set column [expr {[string match cell_* $table] ? 0 : 1}]
                set values [lmap point [dict get $measured $key] {format %.5f [lindex $point $column]}]
                set line "${indent}values(\"[join $values ,]\");"
                incr replaced
            } elseif {$type in {setup_rising hold_rising} && $pin ni $bounded} {
                set key [list $type $pin $related $edge]
                if {![dict exists $measured $key] || [llength [dict get $measured $key]] != [llength $slews]} {
                    error "no $type path from $pin to $related at every slew"
                }
                lappend output "${indent}index_1(\"[join [lmap slew $slews {format %.5f $slew}] {, }]\");"
                set line "${indent}values(\"[join [lmap value [dict get $measured $key] {format %.5f $value}] ,]\");"
                incr replaced
            }
        }
        lappend output $line
    }
    if {$replaced == 0 || !$template} { error "no arcs measured" }
    return $output
}
set late_lines [replace_tables $raw_lines max]
set early_lines [replace_tables $raw_lines min]
puts "measured [llength $arcs] setup and hold arcs, keeping those of $bounded, and the clock-to-output tables of [llength $outputs] outputs at [llength $loads] loads"

# SUPPLY PINS AND OUTLINE
# write_timing_model lists the supply ports as plain inputs and gives the cell
# area of the instances, so both are rewritten from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.4f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set supply_type {}
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER { dict set supply_type [$bterm getName] primary_power }
        GROUND { dict set supply_type [$bterm getName] primary_ground }
    }
}
set power [lindex [dict keys [dict filter $supply_type value primary_power]] 0]
set ground [lindex [dict keys [dict filter $supply_type value primary_ground]] 0]
if {[dict size $supply_type] != 2 || $power eq "" || $ground eq ""} {
    error "expected one power and one ground port, found $supply_type"
}

proc write_view {lines library path} {
    global power ground supply_type area
    set output {}
    set voltage ""
    set temperature ""
    set area_set 0
    set pg_pins 0
    set skip ""
    foreach line $lines {
        if {$skip ne ""} {
            if {[string match "*\{*" $line]} { error "$path: supply pin $skip has groups inside" }
            if {[regexp {^\s*\}\s*$} $line]} { set skip "" }
            continue
        }
        if {[regexp {^library \(\S+\) \{} $line]} {
            lappend output "library ($library) \{"
        } elseif {[regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature]} {
            lappend output $line
        } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)} $line -> indent voltage]} {
            if {$temperature eq ""} { error "$path: nom_voltage before nom_temperature" }
            set condition [format "PVT_%sV_%sC" [string map {. P} [format %.2f $voltage]] [expr {round($temperature)}]]
            lappend output $line "" \
                "${indent}voltage_map ($power, $voltage);" \
                "${indent}voltage_map ($ground, 0.0);" "" \
                "${indent}operating_conditions ($condition) \{" \
                "${indent}  process : 1.0;" \
                "${indent}  voltage : $voltage;" \
                "${indent}  temperature : $temperature;" \
                "${indent}\}" \
                "${indent}default_operating_conditions : $condition;"
        } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
            lappend output "${indent}area : $area;"
            incr area_set
        } elseif {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]} {
            if {[dict exists $supply_type $name]} {
                lappend output "${indent}pg_pin(\"$name\") \{" \
                    "${indent}  voltage_name : $name;" \
                    "${indent}  pg_type : [dict get $supply_type $name];" \
                    "${indent}\}"
                incr pg_pins
                set skip $name
            } else {
                lappend output $line "${indent}  related_power_pin : \"$power\";" \
                    "${indent}  related_ground_pin : \"$ground\";"
            }
        } else {
            lappend output $line
        }
    }
    if {$voltage eq "" || $area_set != 1 || $pg_pins != 2} {
        error "$path: nominal voltage '$voltage', $area_set area lines, $pg_pins supply pins"
    }
    set channel [open $path w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "[file tail $path]: library $library, $power and $ground at $voltage V, $temperature C, area $area um2"
}

write_view $late_lines bandicoot_aln_$corner $views/bandicoot_aln_$corner.lib
write_view $early_lines bandicoot_aln_${corner}_early $views/bandicoot_aln_${corner}_early.lib
