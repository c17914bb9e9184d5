# Timing repair behind the clock tree, in both modes at the slow and fast corners

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
load_scenes 4_cts
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells
estimate_parasitics -placement

# The tree as built, before any repair
report_scene_timing 4_cts
report_clock_tree 4_cts

# Setup, then hold
# Setup binds only at the slow corner. Hold is repaired in every scene with 0.1 ns in hand,
# because the wires and the extracted parasitics to come cost some of it at the fast corner.
repair_design -case_ports
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# Legalization
legalize_outside_keepouts
check_placement -verbose
estimate_parasitics -placement

report_utilization $out/5_repair_utilization.rpt
report_region_density $out/5_repair_density.rpt
report_scene_timing 5_repair
report_clock_tree 5_repair
save_stage 5_repair
