# Region placement, global placement, scan stitching and repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/regions.tcl
report_region_density $out/3_place_freeze_density.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie cells
# Registers that the netlist keeps at a constant share one tie cell per level, whose net then
# spans the die. Each load gets its own tie instead.
set tie_library [get_name [get_property [get_lib_cells */sky130_fd_sc_hd__conb_1] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 1 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# Queue channels
# The strips above and below the queue macros carry the host and demodulator pins and the sample
# banks' read nets into the band. Filled with logic they overflowed at global route, so partial
# blockages hold them to 30% during global placement. The blockages reach 80 um past the macros
# into the band, because the detailed router found more nets than tracks at the corners where
# the channels' wires turn. The narrow outline has too little free area for 30% (global placement
# stops 2,700 um2 short), so it gets 40%.
set partial_blockages {}
set queue_mouth 80.0
set queue_density 30
if {$variant eq "narrow"} {
  set queue_density 40
}
lassign [macro_box u_queue_low] - queue_low_bottom - queue_low_top
lassign [macro_box u_queue_high] - queue_high_bottom - queue_high_top
set low_east [expr {$queue_low_east + $queue_mouth}]
set high_west [expr {$queue_high_west - $queue_mouth}]
foreach {west east low high} [list \
    $core_west $low_east $band_bottom $queue_low_bottom \
    $core_west $low_east $queue_low_top $band_top \
    $high_west $core_east $band_bottom $queue_high_bottom \
    $high_west $core_east $queue_high_top $band_top] {
  lappend partial_blockages [create_blockage -region [list $west $low $east $high] -max_density $queue_density]
}

# Write gap mouths
# Repair grows the multiplier cells that global placement packs against the write gaps, and
# legalization then had no free site nearer than the gaps' own rows. Partial blockages over the
# band's rows at each mouth leave room for that growth.
set mouth_depth 25.0
set mouth_reach 30.0
set mouth_density 40
foreach {low high} [list [expr {$band_top - $mouth_depth}] $band_top $band_bottom [expr {$band_bottom + $mouth_depth}]] {
  lappend partial_blockages [create_blockage -region [list [expr {$column_a_east - $mouth_reach}] $low \
    [expr {$column_b_west + $mouth_reach}] $high] -max_density $mouth_density]
}

# Global placement
# Timing-driven, with the derates and uncertainties of the functional constraints.
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Legalization and the placement check take a partial blockage as a hard one, and the tap cells
# under them would fail, so they go once global placement is done.
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers
# buffer_ports leaves out the inputs under case analysis (test_mode, scan_en), so any port that
# still meets a cell other than a buffer gets one of its own. The clock ports meet their trees.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk cap_clk}} continue
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match sky130_fd_sc_hd__*buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  if {[$bterm getIoType] ne "INPUT"} {
    error "place: output $name meets logic with no buffer"
  }
  puts "port $name gets a buffer"
  regsub -all {[][]} $name _ base
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_2 \
    -buffer_name ${base}_buffer -net_name ${base}_buffered
}

# The capture ports' buffers stand beside their registers. Left at the pins, most of them were
# legalized into the edge channel beside the corridor, where the bus's pin nets then crowded.
foreach bterm [$block getBTerms] {
  if {![string match cap_in_* [$bterm getName]] && ![string match cap_out_* [$bterm getName]]} continue
  foreach port_iterm [[$bterm getNet] getITerms] {
    set buffer [$port_iterm getInst]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq [$bterm getNet] || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[string match sky130_fd_sc_hd__sdf* [[[$other getInst] getMaster] getName]]} {
          $buffer setLocation {*}[[$other getInst] getLocation]
        }
      }
    }
  }
}

# Capture bus repeaters
# Between its two stages the bus runs about 1.2 mm, mostly on met4. Into a flop input of 0.16 um2
# of gate such a wire takes met4's side-area antenna ratio to about twice its limit, and repair
# would cut it with small buffers whose inputs break the rule as well. Each bit gets a buf_12 that
# drives the whole run and a buf_8 that receives it, so the long wire meets 0.74 um2 of gate and
# 2.7 um2 of drain, and its slew stays under the limit without repair. The pair and the wire
# between them are kept from repair. The receivers stand in the corridor just south of the north
# capture region, since the wire from a receiver into a flop input must stay short. The drivers
# stand where the corridor crosses the band, which holds no other cells, because beside the south
# macros the corridor also carries their read-address nets and was too crowded for them. Both are
# spread over five bands so that their pins do not crowd one stretch of the corridor.
set repeater_index 0
set capture_drivers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] {
  set name [get_full_name $cell]
  if {![string match u_capture_pipe/stage2_* $name]} continue
  set x [expr {[lindex [[$block findInst $name] getLocation] 0] / double($dbu)}]
  set reach [expr {$capture_reach + 20.0 + 25.0 * ($repeater_index % 5)}]
  set driver_y [expr {$band_bottom + 15.0 + 20.0 * ($repeater_index % 5)}]
  incr repeater_index
  set receiver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
    -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"] \
    -location [list $x [expr {$core_north - $reach}]] -buffer_name capture_receiver -net_name capture_received]
  set receiver_input [get_pins -of_objects $receiver -filter "direction == input"]
  set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $receiver_input \
    -location [list $x $driver_y] -buffer_name capture_driver -net_name capture_run]
  set_dont_touch $receiver
  set_dont_touch $driver
  set_dont_touch [get_nets -of_objects $receiver_input]
  lappend capture_drivers [get_full_name $driver]
}

# The drivers' strip is a fence of their own, so that legalization puts no other cell there.
set driver_region [odb::dbRegion_create $block capture_drivers]
$driver_region setRegionType EXCLUSIVE
odb::dbBox_create $driver_region [expr {round($corridor_west * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round($corridor_east * $dbu)}] [expr {round($driver_strip_top * $dbu)}]
set driver_group [odb::dbGroup_create $driver_region capture_drivers]
foreach name $capture_drivers {
  $driver_group addInst [$block findInst $name]
}

# Repair and legalization
# A second round of repair after legalization catches the nets whose buffers moved. The nets of
# ports under case analysis (test_mode, scan_en) are constant in both modes, so repair would pass
# over them, while sign-off holds them to the slew limit too.
# Legalization does not see soft blockages, and in a full band it moved logic into the write gaps
# and the rows' east margins. The rows that lie wholly in those channels are held back while the
# logic is first legalized, and come back for the repair buffers of later rounds and stages.
set held_rows {}
foreach box [concat [dict get $zone_boxes write_gaps] [dict get $zone_boxes east_margins]] {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x_low y_low x_high y_high
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_low || [$row_box xMax] > $x_high ||
        [$row_box yMin] < $y_low || [$row_box yMax] > $y_high} continue
    lappend held_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "place: [llength $held_rows] channel rows held back for the first legalization"

# SRAM input drivers
# The SRAM views ask for 0.04 ns of slew at their address and mask pins, which no cell gives. Each
# SRAM input but the clocks gets a buf_8 of its own beside its pin instead, kept from repair and
# power recovery with its short wire, so that the pin sees about 0.06 ns at the slow corner. A
# pin tied to a constant keeps its tie.
proc insert_sram_drivers {gap_um} {
  set sram_drivers 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [string match clk* $pin_name]} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gap [expr {round($gap_um * $::dbu)}]
      set sides [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
        [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $sides] 1] {
        west { set x [expr {[$macro xMin] - $gap}] }
        east { set x [expr {[$macro xMax] + $gap}] }
        south { set y [expr {[$macro yMin] - $gap}] }
        north { set y [expr {[$macro yMax] + $gap}] }
      }
      set load [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
      if {[llength $load] != 1} {
        error "place: SRAM pin [$inst getName]/$pin_name not found in the timer"
      }
      set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name sram_driver -net_name sram_input]
      set_dont_touch $driver
      set_dont_touch [get_nets -of_objects $load]
      incr sram_drivers
    }
  }
  puts "place: $sram_drivers SRAM inputs get a driver beside their pin"
}

# A pin that faces the core's edge has no row beside it, so its driver stands at the macro's corner,
# 150 to 200 um off, and a buf_12 that the placement estimate chose left 0.16 ns at such a pin
# (run T12). A driver further than far_um from its pin is a buf_16. The others grow until the
# estimated slew at the pin is within the target.
proc size_sram_drivers {target far_um} {
  estimate_parasitics -placement
  set grown 0
  set far 0
  foreach inst [$::block getInsts] {
    if {![string match *sram_driver* [$inst getName]]} continue
    set cell [get_cells [$inst getName]]
    set net [[$inst getFirstOutput] getNet]
    set load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set pin [$iterm getBBox] }
    }
    lassign [$inst getLocation] x y
    set reach [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($::dbu)}]
    if {$reach > $far_um} {
      unset_dont_touch $cell
      replace_cell $cell sky130_fd_sc_hd__buf_16
      set_dont_touch $cell
      incr far
      continue
    }
    if {[get_property $load slew_max] <= $target} continue
    unset_dont_touch $cell
    foreach size {12 16} {
      replace_cell $cell sky130_fd_sc_hd__buf_$size
      if {[get_property $load slew_max] <= $target} break
    }
    set_dont_touch $cell
    incr grown
  }
  puts "place: $far SRAM drivers far from their pins, $grown more grown for a slew of $target ns or less"
}

pad_cells
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design -case_ports
  legalize_outside_keepouts
  foreach held $held_rows {
    lassign $held name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
  set held_rows {}

  # Most SRAM pins face a write gap, so their drivers go in once its rows are back.
  if {$round == 1} {
    insert_sram_drivers 2.0
  }
}
size_sram_drivers 0.08 50.0
legalize_outside_keepouts
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 3_place
save_stage 3_place
check_stage_gates 3_place
