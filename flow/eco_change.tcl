# Functional ECO on a released routed layout
# The patch lists the cells of the changed registers' cones, as synthesis built them from the
# changed RTL, and the layout pins that feed them. Release cells keep their places, and only the
# nets whose pins change are routed again.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set prefix $::env(ECO_PREFIX)
load_scenes $from
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set library_db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

set eco_cells {}
set eco_registers {}
source $::env(ECO_PATCH)
if {![llength $eco_registers]} {
  error "eco: the patch changes no register"
}

# Release cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set release_insts [dict size $routed]

remove_fillers
global_route -start_incremental

# Nets of the patch
# A new net is created once. A leaf is the net on a release cell's output pin, found by the
# cell's name, since synthesis names registers and macros after the RTL.
set new_nets [dict create]
set touched [dict create]

proc patch_net {reference} {
  global block new_nets prefix
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block ${prefix}_net$first]
      }
      return [dict get $new_nets $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: no cell $first in the layout"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $first/$second is not connected in the layout"
      }
      return [$iterm getNet]
    }
    default {
      error "eco: the patch refers to $kind $first, which this stage does not connect"
    }
  }
}

proc connect_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind drive]} {
    error "eco: no scan twin for $master_name"
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    error "eco: no scan twin for $master_name"
  }
  return $twin
}

# New registers, under their RTL names and as scan flops
set new_insts {}
foreach entry $eco_registers {
  lassign $entry name master_name data siblings
  if {$name ni $eco_new_registers} continue
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the new register $name is already in the layout"
  }
  set inst [odb::dbInst_create $block [scan_twin $master_name] $name]
  set q_name [regsub {\$_[A-Z0-9_]+$} $name ""]
  if {[$block findNet $q_name] ne "NULL"} {
    error "eco: a net $q_name is already in the layout"
  }
  connect_pin $inst Q [odb::dbNet_create $block $q_name]
  lappend new_insts $inst
}

# Cone cells
set cell_number 0
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$library_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set scope [file dirname $name]
  set local [string trim [file tail $name] _]
  set inst_name [expr {$scope eq "." ? "${prefix}_$local" : "$scope/${prefix}_$local"}]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin reference} $connections {
    connect_pin $inst $pin [patch_net $reference]
  }
  lappend new_insts $inst
  incr cell_number
}

# Data inputs of the changed registers
# The release cone that fed a changed register is kept for its other loads and swept where the
# register was its last one.
set sweep {}
foreach entry $eco_registers {
  lassign $entry name master_name data
  set inst [$block findInst $name]
  set old_net [[$inst findITerm D] getNet]
  if {$old_net ne "NULL"} {
    [$inst findITerm D] disconnect
    dict set touched [$old_net getName] $old_net
    lappend sweep $old_net
  }
  connect_pin $inst D [patch_net $data]
}

# Dead release logic
set removed {}
while {[llength $sweep]} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {__s?(df|dl|edf)} [$master getName]]} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs_used
    }
  }
  if {$outputs_used} continue
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      dict set touched [$input_net getName] $input_net
      lappend sweep $input_net
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# Places of the new cells
# Each new cell starts at the middle of the release cells on its nets and then moves three times
# to the middle of all its neighbours, so that chains of new cells stay short.
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lappend points [$other_inst getLocation]
    }
  }
  return $points
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set anchors {}
foreach inst $new_insts {
  set points [neighbour_points $inst]
  if {[llength $points]} {
    lappend anchors {*}$points
  }
}
set centre [middle $anchors]
foreach inst $new_insts {
  set points [neighbour_points $inst]
  set location [expr {[llength $points] ? [middle $points] : $centre}]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    $inst setLocation {*}[middle [neighbour_points $inst]]
  }
}

# Clock and scan of the new registers
# A new register takes the clock leaf and scan enable of the nearest register of its unit on the
# same clock, and joins that register's chain right behind it.
foreach entry $eco_registers {
  lassign $entry name master_name data siblings
  if {$name ni $eco_new_registers} continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL"} continue
    lassign [$sibling getLocation] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $sibling]
  }
  set joined 0
  foreach pair [lsort -integer -index 0 $ranked] {
    set sibling [lindex $pair 1]
    set sibling_q [[$sibling findITerm Q] getNet]
    if {$sibling_q eq "NULL"} continue
    set next_scan {}
    foreach iterm [$sibling_q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next_scan $iterm
      }
    }
    if {[llength $next_scan] != 1} continue
    connect_pin $inst CLK [[$sibling findITerm CLK] getNet]
    connect_pin $inst SCE [[$sibling findITerm SCE] getNet]
    connect_pin $inst SCD $sibling_q
    set own_q [[$inst findITerm Q] getNet]
    if {$own_q eq "NULL"} {
      error "eco: the new register $name drives nothing"
    }
    set next [lindex $next_scan 0]
    $next disconnect
    dict set touched [$sibling_q getName] $sibling_q
    $next connect $own_q
    puts "eco: $name joins the chain behind [$sibling getName], ahead of [[$next getInst] getName]"
    set joined 1
    break
  }
  if {!$joined} {
    error "eco: no register beside $name to share its clock and chain"
  }
}

# Repair of what the change added
# Release cells are locked in place and held with the release nets that the change leaves alone,
# so that repair sizes and buffers only what the change added, and legalization moves only new
# cells. The margins are those of the last repair of the release.
proc repair_new_cells {timing} {
  global block routed touched new_insts
  set masters [dict create]
  foreach inst $new_insts {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set locked {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $routed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }

  set before [llength [$block getInsts]]
  repair_design -slew_margin 5 -cap_margin 15
  if {$timing} {
    repair_timing -setup -setup_margin 0.05
  }
  detailed_placement
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of the cells that repair added or resized
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $masters $name]} {
      lappend new_insts $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells, [dict size $changed] nets changed"
  check_release_cells
  return $changed
}

proc check_release_cells {} {
  global block routed
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $routed $name] && [dict get $routed $name] ne $now} {
      incr moved
      puts "eco: release cell $name moved or changed: [dict get $routed $name] to $now"
    }
  }
  if {$moved} {
    error "eco: $moved release cells moved or changed"
  }
}

# Release nets with metal on the given layers within the halo of the given pins
proc nets_over_pins {pins halo layers} {
  global block
  set boxes {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set found [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [set extent [$wire getBBox]] eq "NULL"} continue
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$extent xMin] < $x1 && $x0 < [$extent xMax] && [$extent yMin] < $y1 && $y0 < [$extent yMax]} {
        set near 1
        break
      }
    }
    if {!$near} continue
    $shapes begin $wire
    while {![dict exists $found [$net getName]] && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $layers} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  return $found
}

# Only the given nets are routed. Every other routed net is held as fixed wiring, apart from those
# with metal over the pins of new cells, which the router may move to reach the pins. A pin that
# still has no access point (DRT-0073) frees the nets a little further round every new pin, first
# on met1 and then up to met2, and the route starts again.
set freed [dict create]

proc route_nets {nets to} {
  global block out dbu routed freed touched
  set routing [dict create]
  set pins {}
  foreach net $nets {
    dict set routing [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $routed [[$iterm getInst] getName]]} {
        lappend pins $iterm
      }
    }
  }
  set held [dict create]
  foreach net [$block getNets] {
    if {[dict exists $routing [$net getName]]} continue
    if {[$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} continue
    $net setWireType FIXED
    dict set held [$net getName] $net
  }

  global_route -end_incremental
  set pitch [[[ord::get_db_tech] findLayer met1] getPitch]
  foreach {halo layers} [list 0 {li1 met1} $pitch {li1 met1} $pitch {li1 met1 met2} [expr {2 * $pitch}] {li1 met1 met2}] {
    set free 0
    dict for {name net} [nets_over_pins $pins $halo $layers] {
      if {[dict exists $held $name]} {
        $net setWireType ROUTED
        dict unset held $name
      }
      if {![dict exists $touched $name]} {
        dict set freed $name 1
      }
      incr free
    }
    puts "eco: [dict size $routing] nets to route, $free release nets free within [expr {double($halo) / $dbu}] um of new pins on [join $layers /], [dict size $held] held"
    if {![catch {detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $out/${to}_drc.rpt -droute_stop_file $out/$to.stop -verbose 1} message]} {
      break
    }
    if {![string match *DRT-0073* $message] || $halo == 2 * $pitch} {
      error $message
    }
  }

  # Violations against held wiring
  # A new wire can end hemmed in by a held neighbour. The held nets that the report names are
  # freed and the route goes on from where it stopped.
  for {set round 0} {1} {incr round} {
    set named [dict create]
    set violations 0
    set channel [open $out/${to}_drc.rpt]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $held $name]} {
          dict set named $name [dict get $held $name]
        }
      }
    }
    close $channel
    if {!$violations} break
    if {![dict size $named] || $round == 3} {
      error "eco: $violations routing violations left in $to"
    }
    dict for {name net} $named {
      $net setWireType ROUTED
      dict unset held $name
      dict set freed $name 1
    }
    puts "eco: $violations violations, [dict size $named] held nets named in them freed"
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
      -output_drc $out/${to}_drc.rpt -droute_stop_file $out/$to.stop -verbose 1
  }

  dict for {name net} $held {
    $net setWireType ROUTED
  }
}

# First round on estimated wires
estimate_parasitics -placement
repair_new_cells 0
check_placement -verbose

set added [llength $new_insts]
puts "eco: $added cells added, [llength $removed] removed ([join $removed {, }]), [dict size $touched] nets to route"
route_nets [dict values $touched] $to

# Second round on the routed wires
# The new nets are routed last, round the release wiring of a full band, and some came out longer
# than their placement estimate. They are repaired again on the extracted wires, as the release's
# last repair does, and the nets that this changes are routed again. Setup is repaired here too:
# the new loads on the classifier's state register slowed a release path of the narrow outline
# by 0.29 ns (run E5), and buffers on the new branches take them off it again.
set_cut_resistance $::env(KIT_TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(RCX_MAX_RULES)
global_route -start_incremental
set changed [repair_new_cells 1]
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

# Timing on the extracted wires
set_cut_resistance $::env(KIT_TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(RCX_MAX_RULES)
write_spef $out/$to.spef
report_scene_timing $to
report_clock_tree $to

# Paths through the new cells
set changed_pins {}
foreach entry $eco_registers {
  lappend changed_pins [get_pins [lindex $entry 0]/D]
}
set channel [open $out/${to}_changed_paths.rpt w]
foreach scene $scene_names {
  foreach delay {max min} {
    set paths [find_timing_paths -to $changed_pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $channel [format "%-11s %s %8.3f %s" $scene $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $channel
report_checks -to $changed_pins -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 \
  > $out/${to}_changed_setup.rpt
report_checks -to $changed_pins -path_delay min -scenes func_fast -digits 3 >> $out/${to}_changed_setup.rpt

# Verdict on what the change added: slack of the changed registers and the limits of the new cells
set failures 0
foreach line [split [read [set channel [open $out/${to}_changed_paths.rpt]]] \n] {
  if {[llength $line] >= 3 && [lindex $line 2] < 0} {
    puts "eco: negative slack: $line"
    incr failures
  }
}
close $channel
set channel [open $out/${to}_electrical.rpt]
set electrical [read $channel]
close $channel
foreach inst $new_insts {
  if {[string first [$inst getName] $electrical] >= 0} {
    puts "eco: [$inst getName] breaks a slew, load or fanout limit"
    incr failures
  }
}
if {$failures} {
  error "eco: $failures misses on the paths and cells that the change added"
}
puts "eco: changed paths and new cells meet their limits"
