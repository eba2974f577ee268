source flow/settings.tcl

read_db $flow_dir/3_2_scan_stitch.odb
read_timing
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports leaves out inputs under case analysis, so the test controls get their
# buffers by hand. insert_buffer crashes on these nets (makeNewInstName).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port {test_mode scan_en} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}

# ELECTRICAL AND SETUP REPAIR
# repair_design passes over nets held by case analysis, which would leave scan_en
# driving every scan flop from one buffer. The function mode's values are restored
# before timing repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns

write_db $flow_dir/3_3_repair.odb
