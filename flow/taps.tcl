source flow/settings.tcl

read_db $flow_dir/2_2_macros.odb

# Rows are cut back by the halo around every macro, which keeps cells off the pin edges.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $flow_dir/2_3_taps.odb
