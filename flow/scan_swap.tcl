source flow/settings.tcl

read_db $flow_dir/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# The muxed-D twin of each flop has the same clock edge, drive and threshold. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match ICG* $master_name]} continue
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        error "[$inst getName]: $master_name has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan flops: $swapped"

write_db $flow_dir/2_5_scan_swap.odb
