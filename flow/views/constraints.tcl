source flow/views/libraries.tcl

# Both corners are loaded so that the reference pins of the port delays lie
# nearest the mean clock arrival at each of them.
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [corner_libraries [string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $views/bandicoot_aln.spef
}

# With the tree built, the port delays are written with the reference pins that
# the committed SDC chose, so the written file no longer sources the sign-off procedures.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set raw $views/work/${mode}_raw.sdc
write_sdc -no_timestamp $raw

# SUPPLY PORTS
# The committed SDC loads every port, VDD and VSS included. Commands that name a
# supply port are left out, and one that names it beside a signal port stops the run.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set kept {}
set dropped 0
set command {}
foreach line $lines {
    lappend command $line
    if {[string index $line end] eq "\\"} continue
    set named {}
    foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} [join $command]] {
        lappend named {*}$names
    }
    set supply_named 0
    foreach name $named {
        if {$name in $supplies} { incr supply_named }
    }
    if {$supply_named == 0} {
        lappend kept {*}$command
    } elseif {$supply_named == [llength $named]} {
        incr dropped
    } else {
        error "$raw: supply and signal ports in one command: [join $command]"
    }
    set command {}
}
set channel [open $views/$mode.sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$mode.sdc: $dropped commands on $supplies left out"
