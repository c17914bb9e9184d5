# Global route, antenna repair and detailed route on met1 to met4

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
load_scenes 5_repair
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Global route
# met1 is mostly taken by the cells' own pins and rails, and met2 by their pin access. The
# adjustments are set here and not before placement, because the placer reads them too and would
# inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $out/6_route_first_congestion.rpt
report_overflow 6_route_first

# Repair on global routes
# The clock wires and the detours of the routes cost setup slack and hold margin, so both are
# repaired again on the routes, and the routes of the touched nets are updated. Legalization then
# sends some of the new routes round the crowded band, so slew and load are repaired once more on
# the updated routes, with 20% in hand for extraction.
estimate_parasitics -global_routing
report_scene_timing 6_route_first
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -case_ports
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
legalize_outside_keepouts
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -case_ports
legalize_outside_keepouts
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/6_route_congestion.rpt
report_overflow 6_route

estimate_parasitics -global_routing
report_scene_timing 6_route_global

# Antennas
# The diodes are placed beside their pins and the routes that they touch are updated.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# Detailed route
# A run that does not converge can be stopped by creating the stop file. The router then saves
# what it has, with its violations.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $out/6_route_drc.rpt -drc_report_iter_step 5 \
  -droute_stop_file $out/6_route.stop -verbose 1

# A route that stops with violations, where its count no longer falls, goes on once more from
# its own wires.
set channel [open $out/6_route_drc.rpt]
set left [regexp -all {violation type:} [read $channel]]
close $channel
if {$left > 0} {
  puts "route: $left violations left, routing again from these wires"
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out/6_route_drc.rpt -droute_stop_file $out/6_route.stop -verbose 1
}

report_utilization $out/6_route_utilization.rpt
check_antennas -report_file $out/6_route_antennas.rpt

# Filler cells
# Every gap in a row is filled, so that the n-well and implant layers run on and each stretch of
# well reaches a tap. Fill cells carry only the rails and touch no routed wire.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage 6_route
report_routing 6_route

# Timing on extracted wires
# The database is written first, because extraction drops the router's patches.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_route.spef
report_scene_timing 6_route
report_clock_tree 6_route
