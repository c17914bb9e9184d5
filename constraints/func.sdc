# Functional mode of collision_resolver

# core_clk
create_clock -name core_clk -period 11.764 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cap_clk
create_clock -name cap_clk -period 16.666 [get_ports cap_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

# Mode
# Scan is off in functional operation: the scan muxes pass functional data and both resets go
# through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The SRAM views ask for 40 ps at their address and mask pins, which no cell of the library can
# drive. The timers take no limit on a single pin, so the SRAM pins are held here to the design's
# 0.75 ns, and the flow's copies of the views hold every SRAM input to 0.1 ns.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set cap_clock [at_mean_arrival cap_clk]

# Demodulator bank, east edge
set demod_inputs [get_ports -filter "direction == input" demod_*]
set demod_outputs [get_ports -filter "direction == output" demod_*]
set_input_delay {*}$core_clock -max 5.3 $demod_inputs
set_input_delay {*}$core_clock -min 0.0 $demod_inputs
set_output_delay {*}$core_clock -max 5.3 $demod_outputs
set_output_delay {*}$core_clock -min 0.0 $demod_outputs

# Host packet engine, west edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_clock -max 5.9 $host_inputs
set_input_delay {*}$core_clock -min 0.0 $host_inputs
set_output_delay {*}$core_clock -max 5.9 $host_outputs
set_output_delay {*}$core_clock -min 0.0 $host_outputs

# Capture bus, south in and north out
set capture_inputs [get_ports {cap_in_data[*] cap_in_valid}]
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid}]
set_input_delay {*}$cap_clock -max 7.5 $capture_inputs
set_input_delay {*}$cap_clock -min 0.0 $capture_inputs
set_output_delay {*}$cap_clock -max 7.5 $capture_outputs
set_output_delay {*}$cap_clock -min 0.0 $capture_outputs

# Test ports
# Chain 7 runs through the capture registers, so its scan ports belong to cap_clk. The enable
# and test_mode reach both domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 5.9 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$cap_clock -max 5.9 [get_ports {scan_in[7]}]
set_input_delay {*}$cap_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 5.9 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$cap_clock -max 5.9 [get_ports {scan_out[7]}]
set_output_delay {*}$cap_clock -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max 5.9 $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls
set_input_delay {*}$cap_clock -max 5.9 -add_delay $test_controls
set_input_delay {*}$cap_clock -min 0.0 -add_delay $test_controls

# Asynchronous resets
# Each reset asserts at any time and is released through its own two-stage synchronizer, so its
# pin has no clock edge to meet. We bound the path from the pin to the synchronizer to 10 ns, so
# that an assertion reaches both stages within a core cycle, in place of a recovery check, and
# drop the removal check, which the synchronizer covers. The zero input delays only anchor the
# bound at the pins.
set_input_delay {*}$core_clock 0.0 [get_ports core_rst_n]
set_input_delay {*}$cap_clock 0.0 [get_ports cap_rst_n]
set reset_ports [get_ports {core_rst_n cap_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
