# Power recovery on the routed layout: cells with slack to spare are sized down

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/changes.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set setup_margin $::env(POWER_SETUP_MARGIN)

load_scenes $from $from
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells
set routed [cells_as_routed]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
remove_fillers
global_route -start_incremental

# Candidates
# Logic cells of drive 2 or more whose output has the margin and 0.1 ns more at the slow corner.
# Flops, clock cells and cells on a clock net keep their size, so the tree stays as built, and so
# do the cells behind test_mode, whose paths are not timed.
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [[$inst getMaster] getName] -> family drive] || $drive < 2} continue
  if {[regexp {^(fill|tap|decap|diode|clk|df|sdf|sdl|dl|conb)} $family]} continue
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $outputs] != 1 || [sta::is_clock [lindex $outputs 0]]} continue
  set slack [get_property [lindex $outputs 0] slack_max]
  if {$slack eq "" || $slack < $setup_margin + 0.1 || $slack > 1e6} continue
  lappend candidates [list $slack $inst $family $drive]
}

set drives [dict create]
foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
  if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [get_name $cell] -> family drive] && $drive >= 1} {
    dict lappend drives $family $drive
  }
}

# The loads of a net are its cells' input pins and the block's output ports that it drives: an
# output's slew is judged at the pin, where the board's load sits.
proc worst_load_slew {pin} {
  set worst 0.0
  set net [get_nets -of_objects $pin]
  foreach load [concat [get_pins -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net]] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Sizing
# The router's repair_timing -recover_power took back every move on these extracted wires (run
# P21), so each candidate is sized here, the one with most slack first. It takes the smallest
# drive of its family that keeps the setup margin at its output and leaves every load's slew
# within 80% of the 0.75 ns limit. The timer is updated after each change, so later cells see the
# slack that earlier ones left.
set slew_limit 0.6
set sized 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst family drive
  set original [[$inst getMaster] getName]
  set cell [get_cells [$inst getName]]
  set chosen 0
  foreach size [lsort -integer [dict get $drives $family]] {
    if {$size >= $drive} break
    replace_cell $cell sky130_fd_sc_hd__${family}_$size
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= $setup_margin && [worst_load_slew $output] <= $slew_limit} {
      set chosen $size
      break
    }
  }
  if {$chosen} {
    incr sized
  } else {
    replace_cell $cell $original
  }
}
puts "power: $sized of [llength $candidates] candidates sized down"

# Slew and load that the smaller drives left over the limits, as in the last repair
repair_design -slew_margin 5 -cap_margin 15
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells that changed
set channel [open $out/${to}_sizes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [cell_unchanged $routed $inst]} continue
  puts $channel [format "%-32s %-32s %s" [lindex [dict get $routed $name] 0] [[$inst getMaster] getName] $name]
}
close $channel

# Legalization and wires of the resized cells
legalize_changed $routed
reroute_changed $routed $to

report_utilization $out/${to}_utilization.rpt
check_antennas -report_file $out/${to}_antennas.rpt

# Filler cells, as after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage $to
report_routing $to
