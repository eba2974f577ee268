source flow/settings.tcl

read_db $flow_dir/3_place.odb
read_timing

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree below.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins $iterm
    }
}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        lappend register_pins $iterm
    }
}
foreach iterm $macro_pins { $iterm disconnect }

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer of the registers that were on clk, so that
# the macro is clocked one buffer below that level like its neighbours.
set leaf_buffers {}
foreach iterm $register_pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[lsearch -exact $leaf_buffers $buffer] < 0} { lappend leaf_buffers $buffer }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_insts {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {[lsearch -exact $macro_insts $inst] < 0} { lappend macro_insts $inst }
}
set index 0
foreach macro $macro_insts {
    set pins {}
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $macro} { lappend pins $iterm }
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e18
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s on %s beside its pins, fed from %s at %.1f um" \
        [$macro getName] [$buffer getName] [$feed getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $flow_dir/4_1_clock_tree.odb
