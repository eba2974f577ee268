source flow/settings.tcl

read_db $flow_dir/2_5_scan_swap.odb
read_timing

# PINS
# A first placement without the pins gives the pin placer locations to aim at.
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers M4 -ver_layers M5 {*}[pin_exclusions]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

write_db $flow_dir/3_1_global_place.odb
