# MAIN CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB CLOCK
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Function runs with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl

# PIXEL STREAM
set main [at_mean_arrival clk]
set pixel_inputs [get_ports {px_valid px_sof px_data[*]}]
set_input_delay {*}$main -max 650 $pixel_inputs
set_input_delay {*}$main -min 0 $pixel_inputs
set_output_delay {*}$main -max 650 [get_ports px_ready]
set_output_delay {*}$main -min 0 [get_ports px_ready]

# POSE RECORD
set_input_delay {*}$main -max 450 [get_ports pose_ready]
set_input_delay {*}$main -min 0 [get_ports pose_ready]
set pose_outputs [get_ports {pose_valid pose_data[*]}]
set_output_delay {*}$main -max 450 $pose_outputs
set_output_delay {*}$main -min 0 $pose_outputs

# SCAN AND TEST ON CLK
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set_input_delay {*}$main -max 500 $test_inputs
set_input_delay {*}$main -min 0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_output_delay {*}$main -max 500 $test_outputs
set_output_delay {*}$main -min 0 $test_outputs

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN CHAIN ON APB_PCLK
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[25]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[25]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[25]}]

# RESET PINS
set_input_delay {*}$main -max 500 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 5000 [get_ports apb_presetn]
set_input_delay {*}$apb -min 0 [get_ports apb_presetn]
# rst_n is asynchronous and only the first stage of its synchronizer samples it, so
# its path is bounded instead of being timed to an edge. The bound is one main
# clock period beyond the external delay, which counts from the mean clock arrival.
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn likewise reaches only the first stage of its synchronizer, and is
# bounded to one APB clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
# An asynchronous pin has no hold relation to apb_pclk.
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# APB to main: the request and the APB reset status pass through aln_sync, and the
# write flag, address and data are held while the request is high. One main clock
# period lets every bit settle before the synchronized request is acted on.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Main to APB: the acknowledge and the main reset status pass through aln_sync, and
# read data and error are held while the acknowledge is high. The same one-period
# bound lets them settle long before the bridge samples the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
