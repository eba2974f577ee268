# Trial script of run record r16, kept as its record. make does not run it; the
# flow routes the ECO over the whole block (flow/eco_route.tcl).
source flow/settings.tcl

# ROUTING OF THE CHANGED NETS
# The router builds every net again at each call and rips up the nets at any
# marker, untouched ones too (run records r14, r15). In this session every net
# that the ECO did not touch becomes a special net whose wires are special
# wires of the same shapes, so that the router sees them as fixed metal and
# routes only the nets to route. The database is read from the placement
# session's DEF: nets made special in the routed database itself stopped the
# router where it writes access points (DRT-0300, run record r15).
#
# The nets to route are those in reports/eco_nets.txt, which the ECO changed,
# and those in reports/eco_nets_released.txt, which an earlier round of this
# session found at a marker that it could not repair. A marker against a held
# net can be repaired only from the other side, so a round that ends with one
# names the held nets at its markers there, and the stage runs another round
# with them rerouted too (ECO_ROUND, at most three).
set round $::env(ECO_ROUND)
set last_round 3
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lib {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$lib.lef
}
read_def $flow_dir/5_3_eco_place.def
set block [ord::get_db_block]

set routed [dict create]
foreach {list reason} {eco_nets changed eco_nets_released marker} {
    set path $flow_dir/reports/$list.txt
    if {$list eq "eco_nets_released" && ![file exists $path]} continue
    set channel [open $path]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: net $name of $list.txt is not in the DEF" }
        if {$reason eq "marker" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set routed $name $reason
    }
    close $channel
}

# HELD NETS
# A held net keeps its shapes as special wires and loses its non-default rule,
# which the router would otherwise apply to metal that it does not draw.
proc hold_net {net} {
    set wire [$net getWire]
    set shapes 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setNonDefaultRule NULL
    $net setSpecial
    return $shapes
}

set held [dict create]
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    incr shapes [hold_net $net]
    dict set held [$net getName] 1
}
puts [format "eco route: round %d, %d nets held as special wiring (%d shapes), %d nets to route" \
    $round [dict size $held] $shapes [dict size $routed]]

# ROUTING
# A round before the last stops after ten iterations: the markers that the
# first iterations leave are the ones that need a held net moved.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set drc_report $flow_dir/reports/eco_drc.rpt
set text ""
if {[dict size $routed] > 0} {
    global_route -verbose
    set limit [expr {$round < $last_round ? [list -droute_end_iter 10] : {}}]
    detailed_route -output_drc $drc_report -verbose 1 {*}$limit
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
}
set markers [regexp -all {violation type} $text]
puts "eco route: round $round left $markers router markers"

set status $flow_dir/reports/eco_route_status.txt
file delete $status
if {$markers > 0} {
    set released {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "eco route: marker net $name is not in the database" }
        if {[dict exists $held [$net getName]] && [$net getName] ni $released} { lappend released [$net getName] }
    }
    if {$round >= $last_round || $released eq {}} {
        error "eco route: $markers router markers left after round $round (reports/eco_drc.rpt)"
    }
    set channel [open $flow_dir/reports/eco_nets_released.txt a]
    foreach name $released { puts $channel $name }
    close $channel
    puts "eco route: round $round gives [llength $released] held nets at its markers to the next round: $released"
    set channel [open $status w]
    puts $channel again
    close $channel
} else {
    set channel [open $flow_dir/reports/eco_nets_routed.txt w]
    dict for {name reason} $routed { puts $channel "$name $reason" }
    close $channel
    write_db $flow_dir/5_3_eco_routed_nets.odb
    set channel [open $status w]
    puts $channel routed
    close $channel
}
