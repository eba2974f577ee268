set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)

read_db $database
set block [ord::get_db_block]

# MASTERS
# Physical-only cells (taps, fillers, decaps) have no signal pins and are written
# to the netlist as empty instances, so the runner gives them empty modules.
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    dict set masters [$master getName] $signals
}
set file [open $out_dir/masters.txt w]
dict for {name signals} $masters { puts $file "master $name $signals" }
close $file

# NETLIST
# A net that is off its port but has the port's name (a tie buffer left behind
# when the port was moved to a chain) would be written as the port bit itself,
# which shorts the two. Such nets are renamed in memory before writing.
set renamed 0
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    $net rename "[$net getName]_off_port"
    incr renamed
}
puts "renamed $renamed nets that carry a port name off the port"
write_verilog $out_dir/netlist.v

# CHAIN TRACING
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan targets on a net, looking through buffers and inverters: SI pins and scan
# outputs, each with the number of inversions on the way, modulo 2.
proc scan_targets {net parity depth} {
    set targets {}
    if {$net eq "NULL" || $depth > 64} { return $targets }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set output [output_term $inst]
            if {$output eq ""} continue
            set flip [string match INV* $master]
            lappend targets {*}[scan_targets [$output getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend targets [list si $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend targets [list port $bterm $parity] }
    }
    return $targets
}

# Clock port of a flop through buffers, inverters and clock gates, with the
# number of inversions. Results are kept per net, since a clock net before the
# tree is built reaches thousands of flops.
set clock_nets [dict create]

proc net_clock {net depth} {
    global clock_nets
    if {$net eq "NULL" || $depth > 64} { return [list "" 0] }
    set key [$net getName]
    if {[dict exists $clock_nets $key]} { return [dict get $clock_nets $key] }
    set result [list "" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
    }
    set driver [$net getFirstOutput]
    if {[lindex $result 0] eq "" && $driver ne "NULL"} {
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set result [net_clock [[$gate findITerm CLK] getNet] [expr {$depth + 1}]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach input [$gate getITerms] {
                if {[$input isInputSignal]} break
            }
            lassign [net_clock [$input getNet] [expr {$depth + 1}]] clock inversions
            set result [list $clock [expr {$inversions + [string match INV* $master]}]]
        }
    }
    dict set clock_nets $key $result
    return $result
}

proc trace_chain {index file} {
    set block [ord::get_db_block]
    set start [$block findBTerm scan_in\[$index\]]
    set net [$start getNet]
    set parity 0
    set names {}
    set visited [dict create]
    set domain ""
    while {1} {
        set targets [scan_targets $net $parity 0]
        set last [expr {[llength $names] ? "after [lindex $names end]" : "at scan_in\[$index\]"}]
        if {[llength $targets] != 1} {
            puts $file "error $index [llength $targets] scan targets $last"
            return
        }
        lassign [lindex $targets 0] kind term parity
        if {$kind eq "port"} {
            if {[$term getName] ne "scan_out\[$index\]"} {
                puts $file "error $index ends on [$term getName]"
                return
            }
            break
        }
        set inst [$term getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            puts $file "error $index loops back to $name"
            return
        }
        dict set visited $name 1
        if {![string match SDF* [[$inst getMaster] getName]]} {
            puts $file "error $index reaches SI of $name, a [[$inst getMaster] getName]"
            return
        }
        lassign [net_clock [[$inst findITerm CLK] getNet] 0] clock inversions
        if {$clock eq "" || $inversions % 2} {
            puts $file "error $index clock of $name not traced to a port without inversion"
            return
        }
        if {$domain eq ""} { set domain $clock }
        if {$clock ne $domain} {
            puts $file "error $index mixes clocks $domain and $clock at $name"
            return
        }
        lappend names $name
        set output [$inst findITerm QN]
        set net [$output getNet]
        set parity [expr {$parity ^ 1}]
    }
    puts $file "chain $index $domain [llength $names] $parity"
    foreach name $names { puts $file "flop $index $name" }
}

set file [open $out_dir/chains.txt w]
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} { incr chains }
for {set index 0} {$index < $chains} {incr index} {
    trace_chain $index $file
}

# SCAN FLOP COUNT
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
puts $file "total $chains $flops"
close $file
puts "traced $chains chains"
