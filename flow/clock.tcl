# Balance of the core_clk tree on the routed wires
# It runs twice: the reroute of the swapped cells' nets moves their wires a little, and the second
# round sizes the heads again on the new wires.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/changes.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set from $::env(CLOCK_FROM)
set to $::env(CLOCK_TO)

# Parasitics as sign-off extracts them
load_scenes $from $from
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Balance
# The heads were sized at the tree's stage on placement estimates, which miss the detours of the
# routes and the spacing of the long nets by up to 0.3 ns. They are sized again on the routed
# wires. A new size keeps the cell's place, so the extracted wires stand for every choice. A head
# may slow the short net to its group inverter to 0.5 ns of slew, which the group inverter sharpens
# again before the leaves.
set head_slew 0.5
set routed [cells_as_routed]
remove_fillers
global_route -start_incremental
balance_clock_heads {} $head_slew

# Hold on the balanced tree
# Balance moves some registers' clock by up to 0.2 ns, so hold is repaired again on the extracted
# wires, with a small margin since these are the wires that sign-off reads.
repair_timing -hold -hold_margin 0.05

legalize_changed $routed
reroute_changed $routed $to

report_utilization $out/${to}_utilization.rpt
check_antennas -report_file $out/${to}_antennas.rpt

# Filler cells, as after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage $to
report_routing $to
