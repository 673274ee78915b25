# clocks
create_clock -name clk -period 690 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode keeps the test clock and the reset bypasses deselected
set_case_analysis 0 [get_ports test_mode]
# and the scan enable low
set_case_analysis 0 [get_ports scan_en]

# the case analysis blocks clk at the test clock mux, but the timer's clock network ignores it and would put
# both clocks on every register-port flop, so the arc from the test clock input of the mux is cut as well
set clock_mux [get_cells -hierarchical *reg_clock_mux?u_select]
set_disable_timing -from A1 -to Y $clock_mux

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
set port_clock [at_mean_arrival reg_clk]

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

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 2250 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 2250 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# scan ports carry no data here, but the scan inputs of the flops stay timed against the north budget
set_input_delay {*}$core_clock -max 280 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 280 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# the request level and the held command cross from reg_clk into two-flop synchronizers, so only their
# delay is bounded, to one core period, which keeps the held data ahead of the synchronized request
set_max_delay 690 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# hold across the crossing is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# the acknowledge and busy levels and the read data cross back the same way
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold across the crossing is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# each reset is asserted asynchronously into the synchronizer of its own domain, so it is bounded to one period of that clock
set_max_delay 690 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold window
set_false_path -hold -from [get_ports rst_n]

# the port reset enters the reg_clk synchronizer
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# an asynchronous assertion has no hold window
set_false_path -hold -from [get_ports reg_rst_n]
