# clocks
# reg_clk is not defined here because the register-port logic runs on clk through the test clock mux
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode selects the test clock and bypasses the reset synchronizers, and scan_en stays free so that both
# shift and capture paths are timed
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drive and load
# a mid-size buffer of the kit stands for the neighbouring block's flop, and 10 fF for its input pin with a short wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# north edge
set_input_delay {*}$core_clock -max 280 [get_ports -filter "direction == input" n_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" n_*]
set_output_delay {*}$core_clock -max 280 [get_ports -filter "direction == output" n_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" n_*]

# south edge
set_input_delay {*}$core_clock -max 310 [get_ports -filter "direction == input" s_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" s_*]
set_output_delay {*}$core_clock -max 310 [get_ports -filter "direction == output" s_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" s_*]

# register port, on clk in test mode
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_clock -max 2250 $register_inputs
set_input_delay {*}$core_clock -min 0 $register_inputs
set_output_delay {*}$core_clock -max 2250 $register_outputs
set_output_delay {*}$core_clock -min 0 $register_outputs

# scan
set_input_delay {*}$core_clock -max 280 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 280 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets, on clk in test mode
# the synchronizer bypass takes both resets into the d logic of every register and into every clock gate's
# enable, so in capture they are data inputs of clk with the budgets of the other tester inputs
set_input_delay {*}$core_clock -max 280 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$core_clock -max 2250 [get_ports reg_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports reg_rst_n]
