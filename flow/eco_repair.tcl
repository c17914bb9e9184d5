# Functional ECO on a released routed layout, second round
# The new nets are routed last, round the release wiring of a full band, and some come out longer
# than their placement estimate. They are repaired again on the wires of the first round as sign-off
# extracts them at each corner (flow/extract.tcl), as the release's last repair is, and the nets
# that this changes are routed again. Setup is repaired here too: the new loads on the classifier's
# state register slowed a release path of the narrow outline by 0.29 ns (run E5), and buffers on the
# new branches take them off it again. The router's own extraction, which this round read before,
# put the first outline's worst release path 0.39 ns under sign-off's (run E15, record of ECO 1), so
# that repair buffered paths that met setup.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set to $::env(ECO_TO)
set first ${to}_first
load_scenes $first $first
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# State of the first round
source $out/${first}_state.tcl
set new_insts {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the new cell $name is not in $first"
  }
  lappend new_insts $inst
}
set touched [dict create]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the changed net $name is not in $first"
  }
  dict set touched $name $net
}
set freed [dict create]
foreach name $freed_names {
  dict set freed $name 1
}
check_release_cells

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup is held at the floor that power recovery keeps, +0.15 ns at the slow corner, since the
# paths through the SRAMs rest on their typical view. At the release's repair margin of 0.05 ns the
# new loads left a release path of the narrow outline at +0.147 ns (run E18).
global_route -start_incremental
set changed [repair_new_cells 0.15]
check_placement -verbose
route_nets [dict values $changed] $to

report_utilization $out/${to}_utilization.rpt
check_antennas -report_file $out/${to}_antennas.rpt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

set added [llength $new_insts]
save_stage $to
report_routing $to

# Record of the change
set channel [open $out/${to}_change.rpt w]
puts $channel "cells_added $added"
puts $channel "cells_removed [llength $removed]"
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "nets_freed [dict size [dict remove $freed {*}[dict keys $touched]]]"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name $removed {
  puts $channel "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted $name"
}
foreach name [lsort [dict keys [dict remove $freed {*}[dict keys $touched]]]] {
  puts $channel "freed $name"
}
close $channel
puts "eco: $added cells added in all, [dict size $touched] nets rerouted"
