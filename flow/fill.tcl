source flow/settings.tcl

read_db $flow_dir/5_4_open_nets.odb

# FILL
# Decap cells placed after routing can break spacing to the wires, so only
# plain fillers go in here, in each threshold flavour, since a gap takes the
# implant of its neighbours.
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
write_db $flow_dir/final.odb
write_def $flow_dir/results/6_final.def
write_verilog $flow_dir/results/6_final.v
