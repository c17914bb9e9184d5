# Scan shift mode of collision_resolver

# Clocks
# The tester drives both clock pins at 25 MHz while the chains shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cap_clk -period 40.0 [get_ports cap_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {core_clk cap_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cap_clk}]

# Mode
# test_mode takes both resets past their synchronizers. scan_en stays free, so the scan paths,
# the enable net and the functional paths are all timed here.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Slew limit
# As in the functional mode, the SRAM pins are held to this limit here, and to 0.1 ns by the flow's
# copies of their views.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set cap_clock [at_mean_arrival cap_clk]

# Core inputs and outputs
# In shift the reset pins drive the flops straight, so core_rst_n is a synchronous input here,
# with recovery and removal checked at the flops.
set core_inputs [get_ports -filter "direction == input" {demod_* host_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {demod_* host_*}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Capture bus and its reset
set capture_inputs [get_ports {cap_in_data[*] cap_in_valid cap_rst_n}]
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid}]
set_input_delay {*}$cap_clock -max 10.0 $capture_inputs
set_input_delay {*}$cap_clock -min 0.0 $capture_inputs
set_output_delay {*}$cap_clock -max 10.0 $capture_outputs
set_output_delay {*}$cap_clock -min 0.0 $capture_outputs

# Scan ports
# Chain 7 runs through the capture registers, so its ports belong to cap_clk. The enable and
# test_mode reach both domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$cap_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cap_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$cap_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cap_clock -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls
set_input_delay {*}$cap_clock -max 10.0 -add_delay $test_controls
set_input_delay {*}$cap_clock -min 0.0 -add_delay $test_controls
