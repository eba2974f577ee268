source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_3_eco.odb
read_corners
foreach corner {ss tt ff} {
    read_spef -corner $corner $flow_dir/5_3_eco.spef
}
report_eco_state after
