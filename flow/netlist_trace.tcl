proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Steps back from a pin through buffers and inverters, and through clock gates from
# GCLK to CLK, to the port or the register output that drives it.
proc trace_source {iterm} {
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [$driver getObjectType] == $::odb::dbITermObj} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set next [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            foreach next [$inst getITerms] {
                if {[$next isInputSignal]} break
            }
        } else {
            break
        }
        set driver [net_driver [$next getNet]]
    }
    return $driver
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The input pins that a net reaches, looking through buffers and inverters.
proc signal_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_repeater [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend loads {*}[signal_loads [$output getNet]] }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_domain {inst} {
    set source [trace_source [$inst findITerm CLK]]
    if {$source ne "" && [$source getObjectType] == $::odb::dbBTermObj} { return [$source getName] }
    return ""
}

# Registers and ports in the combinational fan-in of a pin.
proc fanin_sources {iterm seen_name} {
    upvar 1 $seen_name seen
    set sources {}
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { return $sources }
    if {[$driver getObjectType] == $::odb::dbBTermObj} { return [list $driver] }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return [list $inst] }
    if {[dict exists $seen [$inst getName]]} { return $sources }
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend sources {*}[fanin_sources $input seen] }
    }
    return $sources
}

# A synchronizer's first stage has no register of its own domain in the fan-in of D,
# only ports and other domains' registers, and feeds one register of its own domain
# and nothing else.
proc is_first_stage {inst domain} {
    set visited {}
    set sources [fanin_sources [$inst findITerm D] visited]
    if {![llength $sources]} { return 0 }
    foreach source $sources {
        if {[$source getObjectType] == $::odb::dbInstObj && [clock_domain $source] eq $domain} { return 0 }
    }
    set loads {}
    foreach iterm [signal_loads [[$inst findITerm QN] getNet]] {
        if {[[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [clock_domain [$load getInst]] eq $domain}]
}
