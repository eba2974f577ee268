# MAIN CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan bypasses the reset synchronizers, so the tester drives both resets.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl

# SCAN CHAINS ON CLK
set main [at_mean_arrival clk]
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set_input_delay {*}$main -max 5000 $chain_inputs
set_input_delay {*}$main -min 0 $chain_inputs
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_output_delay {*}$main -max 5000 $chain_outputs
set_output_delay {*}$main -min 0 $chain_outputs

# OTHER PORTS ON CLK
set main_inputs [get_ports {px_valid px_sof px_data[*] pose_ready rst_n test_mode scan_en}]
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set main_outputs [get_ports {px_ready pose_valid pose_data[*]}]
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# SCAN CHAIN ON APB_PCLK
set apb [at_mean_arrival apb_pclk]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[25]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[25]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[25]}]

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CROSSINGS
# The functional crossings between clk and apb_pclk end on D pins, which scan_en
# deselects throughout shift. They keep a bound of one shift period, and the two
# trees are not balanced against each other for hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# No hold relation is kept between the domains' trees.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The crossings from clk into the APB domain, on the same terms.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# No hold relation is kept between the domains' trees.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
