# Legalization and reroute of the cells that a repair of the routed layout changed

# Master, location and signal nets of every cell but the fillers
proc cells_as_routed {} {
  set routed [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $routed
}

proc cell_unchanged {routed inst} {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    return 0
  }
  lassign [dict get $routed $name] master location
  expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}
}

# Every cell that the repair left alone is locked, so only the changed ones move.
proc legalize_changed {routed} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[cell_unchanged $routed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize_outside_keepouts
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net that gained, lost or moved a pin is routed again from scratch. The nets of a removed
# buffer are found from the record, and the one that the repair kept is among them.
proc reroute_changed {routed stage} {
  set changed_nets [dict create]
  set removed 0
  foreach inst [$::block getInsts] {
    if {[cell_unchanged $routed $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name record} $routed {
    if {[$::block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [lindex $record 2] {
      set net [$::block findNet $net_name]
      if {$net ne "NULL"} {
        dict set changed_nets $net_name $net
      }
    }
  }
  # A repair can take back a change after it has removed the net's wires.
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed_nets [$net getName] $net
    }
  }
  foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set added [expr {[llength [$::block getInsts]] - [dict size $routed] + $removed}]
  puts "$stage: $added cells added, $removed removed, [dict size $changed_nets] nets to route again"
  global_route -end_incremental

  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::out/${stage}_drc.rpt -droute_stop_file $::out/$stage.stop -verbose 1
}
