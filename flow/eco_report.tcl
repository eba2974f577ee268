source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_3_eco.odb
read_corners {ss tt ff} $flow_dir/5_3_eco.spef
report_eco_state after
