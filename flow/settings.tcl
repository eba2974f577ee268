# PATHS
set flow_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
# Scan flops stay usable so that repair can size them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# FLOORPLAN
set utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16

# PINS
set pin_edges {
    left   {px_*}
    right  {pose_*}
    bottom {apb_* test_mode scan_*}
    top    {clk rst_n}
}
set top_pin_span 8.0

proc constrain_pins {} {
    global pin_edges top_pin_span
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach {edge patterns} $pin_edges {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
            }
        }
        set region $edge:*
        if {$edge eq "top"} {
            set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
            set region top:[expr {$centre - $top_pin_span / 2}]-[expr {$centre + $top_pin_span / 2}]
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
}

# The south pins stand between the south macros (specification, Floorplan, Pins):
# the placer's arguments that keep pins out of the stretch of the south edge in
# front of each placed macro of the south row, with a margin on each side.
set south_pin_margin 1.0
proc pin_exclusions {} {
    global south_pin_margin
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set arguments {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$die dy] / 2} continue
        set left [expr {[$box xMin] / double($dbu) - $south_pin_margin}]
        set right [expr {[$box xMax] / double($dbu) + $south_pin_margin}]
        lappend arguments -exclude bottom:[format %.3f $left]-[format %.3f $right]
    }
    return $arguments
}

# MACROS
# Columns west to east: master, instance path, place across the core width (a lone
# column's west edge, a pair's channel centre) and facing. Each column holds a north
# and a south row. A pair faces its shared channel with its pin edges, and a lone
# column faces east towards its logic.
set macro_columns {
    {fakeram7_256x32    keypoint_list 0.10 east}
    {fakeram_256x64     hash_table    0.36 pair}
    {fakeregfile_128x64 vote_bank     0.68 pair}
}
set channel_width {fakeram_256x64 15.0 fakeregfile_128x64 20.0}
set macro_halo 2.0

# POWER
set tap_distance 25

# SCAN
set main_chains 25
set apb_chains 1
set max_chain_length 500

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Macro clock pins lead the registers' mean arrival at SS. The tap delay is a
# BUFx4 at the tap and a BUFx4 with a macro's clock pins, and the wire delay is
# for M5 at SS. A chain of delay cells before the macro's BUFx4 makes up what
# the tap lacks; the stage delay is the first guess, and later rounds use the
# measured one.
set macro_clock_lead 50.0       ;# ps
set macro_tap_distance 160.0    ;# um
set macro_tap_tolerance 10.0    ;# ps
set macro_tap_delay 55.0        ;# ps
set macro_tap_wire_delay 0.3    ;# ps/um
set macro_delay_cell BUFx2_ASAP7_75t_L
set macro_stage_delay 20.0      ;# ps
set macro_tap_rounds 6
# Leaves whose port registers lie further than this from the registers' mean
# at SS are tuned (flow/port_clocks.tcl): at the tree on the placed estimate,
# after global routing on its routes, after the ECO on the extracted wires.
set port_clock_tolerance 12.0   ;# ps
set port_clock_routed_tolerance 15.0    ;# ps, after the ECO

# ROUTING
# Design repair keeps slew and capacitance this share under their limits ahead of
# detailed routing, whose wires the estimates undercount, and the ECO on the
# extracted wires keeps a smaller one. Hold keeps a few picoseconds for the
# block's instance in the chip.
set route_slew_margin 15        ;# percent
set eco_slew_margin 5           ;# percent
set eco_hold_margin 5           ;# ps
set signal_layers {M2 M7}  ;# lowest and highest
set supply_pin_layers {M8 M9}

# TIMING SETUP
proc read_timing {} {
    global liberty_files dont_use_cells platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib $liberty_files { read_liberty $lib }
    read_sdc constraints/func.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}
