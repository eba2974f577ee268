# Static drop of one grid with OpenROAD's solver, for trials of the grid only.
# IR_DB names the database, IR_OUT the prefix of the voltage files, and
# IR_LOGIC_MW the logic power spread by cell area (leave it unset for the
# macros alone). IR_ZERO lists layers whose resistance is set near zero.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(IR_DB)
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# RESISTANCE
# The kit's extraction values, ohm a square and ohm a cut.
set tech [ord::get_db_tech]
foreach {layer r} {M1 1.27 M2 0.83 M3 0.87 M4 0.49 M5 0.46 M6 0.38 M7 0.40 M8 0.4 M9 0.4} {
    [$tech findLayer $layer] setResistance $r
}
foreach {layer r} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $r
}
if {[info exists ::env(IR_ZERO)]} {
    foreach layer $::env(IR_ZERO) { [$tech findLayer $layer] setResistance 1e-4 }
}

# LOADS
# Each macro: its clock pins at 2.7 mW each and the stated macro power.
set macro_mw {fakeregfile_128x64 7.4 fakeram_256x64 5.7 fakeram7_256x32 4.2}
set logic_area {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    } elseif {[info exists ::env(IR_LOGIC_MW)] && [$master getType] eq "CORE"} {
        set box [$inst getBBox]
        dict set logic_area $inst [expr {double([$box getDX]) * [$box getDY]}]
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
set area 0.0
dict for {inst a} $logic_area { set area [expr {$area + $a}] }
dict for {inst a} $logic_area {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_LOGIC_MW) * 1e-3 * $a / $area}]
}

# SOLVE
# Every M9 shape is a source, as sign-off feeds the block at its pins.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT).$net.csv -source_type FULL
}
