source flow/settings.tcl

read_db $flow_dir/3_place.odb

# Supply nets are hidden so that the cells and macros show.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $flow_dir/3_place.png
