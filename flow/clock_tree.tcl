source flow/settings.tcl

read_db $flow_dir/3_place.odb
read_timing

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $flow_dir/4_1_clock_tree.odb
