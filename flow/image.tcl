source flow/settings.tcl

set image_db $flow_dir/3_place.odb
set image_out $flow_dir/3_place.png
if {[info exists ::env(IMAGE_DB)]} { set image_db $::env(IMAGE_DB) }
if {[info exists ::env(IMAGE_OUT)]} { set image_out $::env(IMAGE_OUT) }
read_db $image_db

# Supply nets are hidden so that the cells and macros show.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_out
