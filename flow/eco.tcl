# Last repair of the routed layout, on the parasitics extracted from its wires
# It runs three times, the first before power recovery and two after it: the nets that a round
# routes again can detour through the crowded capture corridor or round the pin's channel, and the
# next round repairs those.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/changes.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# Parasitics for the repair
# Each corner is timed on the SPEF that the open extractor wrote from the routed DEF with the
# kit's rules and cut resistances, which is how sign-off extracts it. The router's own extraction
# gave 6.5% more capacitance and put the slow corner's setup slack 0.21 ns under sign-off's.
load_scenes $from $from
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Slack before the repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set routed [cells_as_routed]

# Repair
# The route's last repair works on global routes. Detailed routing detours some nets, so slew and
# load are repaired once more on the extracted wires. Hold is left as routed, since a repair here
# pads a hundred paths that already meet it.
remove_fillers
global_route -start_incremental

# test_mode is held by case analysis in both modes and scan_en in the functional one, so repair
# takes every net behind their port buffers as a constant and leaves it alone. Sign-off holds those nets to the slew limit
# too, and one of them detoured to 2.4 mm in the route, so the holds are lifted for this repair.
set_mode shift
unset_case_analysis [get_ports test_mode]
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
# The nets that the repair changes are timed on estimates from their global routes until the next
# extraction, so 15% of each load limit is kept in hand. Only 5% of the slew limit is: at 15% the
# repair split 29 nets of the narrow outline, and the reroute of one of them in the channel below
# u_queue_low went round the macro, 2.06 mm for 0.24 mm (run S11).
# An output's slew is judged at the pin, at the far end of its wire, where the board's load sits.
# Detailed routing took one output net of the narrow outline 7 ps over the 0.75 ns limit after
# this repair had seen it within 5% on its global route (cap_out_data[46], runs S22 and S24), so
# the output pins are held to 90% of the limit for this repair, and to the limit again after it.
set port_slew_limit [expr {0.9 * 0.75}]
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $port_slew_limit [all_outputs]
}
set_mode func
repair_design -slew_margin 5 -cap_margin 15 -case_ports
foreach mode {func shift} {
  set_mode $mode
  set_max_transition 0.75 [all_outputs]
}
set_mode func
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_mode shift
set_case_analysis 1 [get_ports test_mode]
set_mode func

# Setup on the extracted wires, where the route's repair saw only global routes
# The margin is the specification's +0.15 ns after power recovery. With 0.05 ns the last round
# left a cap_clk output path of the first outline at +0.113 ns, which power recovery had sized
# down and the reroute lengthened (run T8).
repair_timing -setup -setup_margin 0.15

# Legalization and wires of the new and resized cells
legalize_changed $routed
reroute_changed $routed $to

report_utilization $out/${to}_utilization.rpt
check_antennas -report_file $out/${to}_antennas.rpt

# Filler cells, as after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage $to
report_routing $to
