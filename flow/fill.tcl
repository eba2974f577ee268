source flow/settings.tcl

read_db $flow_dir/5_3_eco.odb

# FILL
# Decap cells placed after routing can break spacing to the wires, so only
# plain fillers go in here.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement -verbose
global_connect

# OUTPUTS
write_db $flow_dir/final.odb
write_def $flow_dir/results/6_final.def
write_verilog $flow_dir/results/6_final.v
