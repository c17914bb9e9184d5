# Procedures that both rounds of a functional ECO share: repair of the new cells with the release
# cells held, the check that no release cell moved, and the route of the changed nets round the
# held release wiring. The caller sets block, dbu, out, routed, touched, freed and new_insts.

# Repair of what the change added
# Release cells are locked in place and held with the release nets that the change leaves alone,
# so that repair sizes and buffers only what the change added, and legalization moves only new
# cells. The slew and load margins are those of the last repair of the release. Setup is repaired
# only when a margin is given.
proc repair_new_cells {{setup_margin ""}} {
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
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin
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
