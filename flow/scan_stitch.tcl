source flow/settings.tcl

read_db $flow_dir/3_1_global_place.odb

set block [ord::get_db_block]

source flow/netlist_trace.tcl

# SCAN FLOPS BY DOMAIN
set flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {![dict exists $flops $domain]} { error "[$inst getName]: clock traced to '$domain'" }
    set location [$inst getLocation]
    dict lappend flops $domain [list [$inst getName] [lindex $location 0] [lindex $location 1]]
}

# CHAIN ORDER
# Each chain takes a stripe of the die, runs north on its western half and back
# south on its eastern half, so that both ends lie near the south pins.
proc order_stripe {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    return [concat $north $south]
}

proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[[lindex [$bterm getBPins] 0] getBBox] xMin]
}

set chains {}
foreach {domain first count} [list clk 0 $main_chains apb_pclk $main_chains $apb_chains] {
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    set indices {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend indices [list $i [expr {([pin_x scan_in\[$i\]] + [pin_x scan_out\[$i\]]) / 2}]]
    }
    set indices [lsort -integer -index 1 $indices]
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lrange $members [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        dict set chains [lindex $indices $k 0] [list $domain [lmap flop [order_stripe $stripe] { lindex $flop 0 }]]
    }
}

# CHAIN ENDS
# A chain that ends on a synchronizer's first stage would carry a possibly metastable
# value to scan_out, so such a flop trades places with the nearest earlier one.
dict for {index chain} $chains {
    lassign $chain domain names
    set last [expr {[llength $names] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![is_first_stage [$block findInst [lindex $names $k]] $domain]} break
    }
    if {$k < 0} { error "chain $index holds only first stages" }
    if {$k != $last} {
        set end [lindex $names $k]
        set names [lreplace $names $k $k [lindex $names $last]]
        set names [lreplace $names $last $last $end]
        dict set chains $index [list $domain $names]
    }
}

# STITCHING
# SDFH has only QN, so the shift data inverts at every stage.
set report [open $flow_dir/reports/scan_chains.txt w]
set tied_nets {}
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain domain names
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        [$block findBTerm scan_in\[$index\]] connect $net
    }
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_scan_out]
            [$inst findITerm QN] connect $net
        }
        puts $report "$index $domain $name"
    }
    set port [$block findBTerm scan_out\[$index\]]
    lappend tied_nets [$port getNet]
    $port disconnect
    $port connect $net
    puts [format "chain %2d on %-8s %4d flops" $index $domain [llength $names]]
    if {[llength $names] >= $max_chain_length} {
        puts "WARNING: chain $index has [llength $names] flops, the limit is under $max_chain_length"
    }
}
close $report

# DEAD TIES
# The scan outputs were tied low in the netlist, through a buffer each. The nets
# that the ports left, and the buffers and ties that drove only them, go, or the
# written netlist would give each port a second driver under its old name.
proc remove_dead {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead $input }
}
foreach net $tied_nets { remove_dead $net }

# The scan inputs were tied too, and a tie cell left without loads goes.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} break
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } else {
        remove_dead $net
    }
}

write_db $flow_dir/3_2_scan_stitch.odb
