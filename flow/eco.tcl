# Last repair of the routed layout, on the parasitics extracted from its wires
# It runs twice: the nets that the first round routes again can detour through the crowded capture
# corridor, and the second round repairs those.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_scenes $from
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Parasitics for the repair
# Sign-off judges slew and load at the slow corner on the kit's maximum RC rules with resistive
# cuts, so the repair extracts the same way. The router's extraction still gave 10% less wire
# on one macro read net than sign-off's (25.0 against 27.6 fF, run E2), so the repair keeps 15%
# of each load limit in hand. It keeps only 5% of the slew limit: at 15% it split 29 nets of the
# narrow outline, and the reroute of one of them in the channel below u_queue_low went round the
# macro, 2.06 mm for 0.24 mm (run S11).
set_cut_resistance $::env(KIT_TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(RCX_MAX_RULES)

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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
repair_design -slew_margin 5 -cap_margin 15 -case_ports
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_mode shift
set_case_analysis 1 [get_ports test_mode]
set_mode func

# Setup on the extracted wires, where the route's repair saw only global routes
repair_timing -setup -setup_margin 0.05

# Legalization of the new and resized cells
# Every cell that repair left alone is locked, so only the changed ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_outside_keepouts
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
# A net that gained, lost or moved a pin is routed again from scratch.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach name [dict keys $routed] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: repair removed $name, whose nets this stage cannot follow"
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $out/${to}_drc.rpt -droute_stop_file $out/$to.stop -verbose 1

report_utilization $out/${to}_utilization.rpt
check_antennas -report_file $out/${to}_antennas.rpt

# Filler cells, as after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage $to
report_routing $to

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$to.spef
report_scene_timing $to
report_clock_tree $to

# Slew and load of every net, those behind test_mode and scan_en included
set_mode shift
unset_case_analysis [get_ports test_mode]
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${to}_electrical_all.rpt
