# Arrivals along the core_clk tree at each head
# For every head (clock gate copy or buffer three cells above the sinks): the tap that drives it,
# the late arrival at the head's clock input, at its group inverter's input and output, and the
# latest register or macro clock pin below it, at ss_100C_1v60 in the functional mode with the
# constraints' 5% derate. The layout comes from CLOCK_HEADS_DB. With CLOCK_HEADS_SPEF the wires are
# those of that file; without it they are the placement estimates on which the tree's stage sizes
# the heads. One line a head goes to CLOCK_HEADS_OUT.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

read_libraries
read_db $::env(CLOCK_HEADS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_HEADS_SPEF)] && $::env(CLOCK_HEADS_SPEF) ne ""} {
  read_spef $::env(CLOCK_HEADS_SPEF)
  set wires "extracted ([file tail $::env(CLOCK_HEADS_SPEF)])"
} else {
  set_wire_figures
  estimate_parasitics -placement
  set wires "placement estimates"
}

set block [ord::get_db_block]
set heads [find_heads]
set channel [open $::env(CLOCK_HEADS_OUT) w]
puts $channel "# [file tail $::env(CLOCK_HEADS_DB)], wires: $wires; late arrivals in ns at ss_100C_1v60, func"
puts $channel [format "%-44s %-28s %-20s %-18s %8s %8s %8s %8s %5s" head cell group_cell tap \
  head_in group_in group_out latest sinks]
# The tree has an even number of inverters above each head and one in its group, so the clock's
# rising edge reaches the head and the group input rising and leaves the group falling.
dict for {head entry} $heads {
  set inst [$block findInst $head]
  set input [clock_input $inst]
  set tap [[clock_driver [$input getNet]] getName]
  set head_in [get_property [get_pins $head/[[$input getMTerm] getName]] arrival_max_rise]
  set group [get_cells [dict get $entry group]]
  set group_in [get_property [get_pins -of_objects $group -filter "direction == input"] arrival_max_rise]
  set group_out [get_property [get_pins -of_objects $group -filter "direction == output"] arrival_max_fall]
  set latest 0.0
  foreach pin [dict get $entry pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set group_master [[[$block findInst [dict get $entry group]] getMaster] getName]
  puts $channel [format "%-44s %-28s %-20s %-18s %8.4f %8.4f %8.4f %8.4f %5d" $head \
    [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
    [string map {sky130_fd_sc_hd__ ""} $group_master] $tap $head_in $group_in $group_out $latest \
    [llength [dict get $entry pins]]]
}
close $channel
puts "clock_heads: [dict size $heads] heads written to $::env(CLOCK_HEADS_OUT)"
