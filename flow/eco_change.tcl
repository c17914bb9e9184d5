# Functional ECO on a released routed layout, first round
# The patch lists the cells of the changed registers' cones, as synthesis built them from the
# changed RTL, and the layout pins that feed them. Release cells keep their places, and only the
# nets whose pins change are routed again. This round places the new cells, repairs their slew and
# load on placement estimates and routes the changed nets. The second round (flow/eco_repair.tcl)
# repairs them on the wires as sign-off extracts them from this round's layout.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set first ${to}_first
set freed [dict create]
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

# First round on estimated wires
estimate_parasitics -placement
repair_new_cells
check_placement -verbose

set added [llength $new_insts]
puts "eco: $added cells added, [llength $removed] removed ([join $removed {, }]), [dict size $touched] nets to route"
route_nets [dict values $touched] $first
save_stage $first

# What the second round needs: the release cells as routed, the new cells, the removed ones, and
# the nets that the change touched or freed
set channel [open $out/${first}_state.tcl w]
puts $channel "# State of the ECO after its first round, written by flow/eco_change.tcl"
puts $channel [list set routed $routed]
puts $channel [list set new_names [lmap inst $new_insts { $inst getName }]]
puts $channel [list set removed $removed]
puts $channel [list set touched_names [dict keys $touched]]
puts $channel [list set freed_names [dict keys $freed]]
close $channel
puts "eco: first round saved as $first"
