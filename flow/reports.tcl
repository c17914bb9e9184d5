# Stage reports: utilization, density by region, timing by unit

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  expr {$width * $height}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# Areas of the floorplan, found from the placed macros. Zones may overlap.
proc macro_box {owner} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${owner}/*" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
    }
  }
  error "zones: no macro under $owner"
}

proc row_boxes {x_low x_high} {
  list [list $x_low $::south_row_bottom $x_high $::south_row_top] [list $x_low $::north_row_bottom $x_high $::north_row_top]
}

proc find_zones {} {
  global core_west core_south core_east core_north south_row_bottom south_row_top north_row_bottom north_row_top
  global column_a_west column_a_east column_b_west column_b_east column_c_west column_c_east
  global queue_low_east queue_high_west band_bottom band_top band_west band_east corridor_west corridor_east
  global driver_strip_top
  global zone_boxes
  set core [$::block getCoreArea]
  set core_west [expr {[$core xMin] / double($::dbu)}]
  set core_south [expr {[$core yMin] / double($::dbu)}]
  set core_east [expr {[$core xMax] / double($::dbu)}]
  set core_north [expr {[$core yMax] / double($::dbu)}]
  lassign [macro_box u_work_bank3] column_a_west south_row_bottom column_a_east south_row_top
  lassign [macro_box u_work_bank0] - north_row_bottom - north_row_top
  lassign [macro_box u_work_bank2] column_b_west - column_b_east -
  lassign [macro_box u_sample_bank1] column_c_west - column_c_east -
  lassign [macro_box u_queue_low] - - queue_low_east -
  lassign [macro_box u_queue_high] queue_high_west - - -
  set band_bottom $south_row_top
  set band_top $north_row_bottom
  set band_west $core_west
  set band_east $core_east
  set corridor_west $column_b_east
  set corridor_east $column_c_west
  # The capture drivers stand in the lowest 110 um of the corridor's crossing of the band.
  set driver_strip_top [expr {$band_bottom + 110.0}]
  set zone_boxes [dict create \
    band_west [list [list $core_west $band_bottom $queue_low_east $band_top]] \
    band_center [list [list $queue_low_east $band_bottom $queue_high_west $band_top]] \
    band_east [list [list $queue_high_west $band_bottom $core_east $band_top]] \
    west_margins [row_boxes $core_west $column_a_west] \
    write_gaps [row_boxes $column_a_east $column_b_west] \
    corridor [list [list $corridor_west $core_south $corridor_east $core_north]] \
    east_margins [row_boxes $column_c_east $core_east] \
    south_channel [list [list $core_west $core_south $core_east $south_row_bottom]] \
    north_channel [list [list $core_west $north_row_top $core_east $core_north]]]
}

# Utilization as the specification defines it: standard cells and taps over the core less the
# macros. Scan flops count at their own area, since the swap has been made.
# Cell area at freeze: every cell but the macros and taps, flops counted as the scan flops that
# they now are. The specification sizes the outline from this figure.
proc report_cell_area {file} {
  set cells 0
  set flops 0
  set area 0.0
  set taps 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match *tapvpwrvgnd* [$master getName]]} {
      set taps [expr {$taps + [area_um2 $inst]}]
      continue
    }
    incr cells
    set area [expr {$area + [area_um2 $inst]}]
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
      incr flops
    }
  }
  set channel [open $file w]
  puts $channel "cells $cells"
  puts $channel "scan_flops $flops"
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "tap_area_um2 %.1f" $taps]
  close $channel
}

proc report_utilization {file} {
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($::dbu * $::dbu)}]
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $inst]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_um2 $inst]}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + [area_um2 $inst]}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  set channel [open $file w]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "tap_area_um2 %.1f" $tap_area]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "utilization_pct %.2f" $utilization]
  close $channel
  puts [format "utilization %.2f%% (%d cells, %.0f um2 with taps)" $utilization $cells [expr {$cell_area + $tap_area}]]
}

# Density of each region and zone: cell area over the row area that its boxes hold. Member area
# counts the cells of a region's units wherever they stand; placed area counts every cell whose
# centre is inside, repair buffers and unassigned cells too. Before placement only the member
# figure means much.
proc row_area {boxes} {
  set free 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set row_area [list [expr {[$row_box xMin] / double($::dbu)}] [expr {[$row_box yMin] / double($::dbu)}] \
      [expr {[$row_box xMax] / double($::dbu)}] [expr {[$row_box yMax] / double($::dbu)}]]
    foreach box $boxes {
      set free [expr {$free + [box_overlap $row_area $box]}]
    }
  }
  return $free
}

proc placed_area {boxes} {
  set placed 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set placed [expr {$placed + [area_um2 $inst]}]
        break
      }
    }
  }
  return $placed
}

proc report_region_density {file} {
  set channel [open $file w]
  puts $channel [format "%-14s %12s %12s %12s %9s %9s" area free_um2 member_um2 placed_um2 member_% placed_%]
  foreach region [$::block getRegions] {
    set boxes [lmap box [$region getBoundaries] {
      lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
    }]
    set free [row_area $boxes]
    set member 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set member [expr {$member + [area_um2 $inst]}]
      }
    }
    set placed [placed_area $boxes]
    puts $channel [format "%-14s %12.0f %12.0f %12.0f %9.1f %9.1f" [$region getName] $free $member $placed \
      [expr {100.0 * $member / $free}] [expr {100.0 * $placed / $free}]]
  }
  # Cells of no region share the band, less the capture corridor where it crosses.
  set band [concat {*}[lmap zone {band_west band_center band_east} { dict get $::zone_boxes $zone }]]
  set crossing [list [list $::corridor_west $::band_bottom $::corridor_east $::band_top]]
  set free [expr {[row_area $band] - [row_area $crossing]}]
  set logic 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getGroup] ne "NULL"} continue
    set logic [expr {$logic + [area_um2 $inst]}]
  }
  puts $channel [format "%-14s %12.0f %12.0f %12s %9.1f %9s" band_logic $free $logic - [expr {100.0 * $logic / $free}] -]
  dict for {zone boxes} $::zone_boxes {
    set free [row_area $boxes]
    set placed [placed_area $boxes]
    set share [expr {$free > 0 ? 100.0 * $placed / $free : 0.0}]
    puts $channel [format "%-14s %12.0f %12s %12.0f %9s %9.1f" $zone $free - $placed - $share]
  }
  close $channel
}

# The unit of a pin or instance is the first level of its name.
proc unit_of {name} {
  lindex [split $name /] 0
}

proc report_timing_by_unit {file count} {
  set channel [open $file w]
  foreach clock {core_clk cap_clk} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -to [all_registers -clock $clock -data_pins]] {
      set slack [get_property $path slack]
      if {$slack eq "" || $slack > 0} continue
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set key "[unit_of $start] -> [unit_of $end]"
      if {![dict exists $worst $key]} {
        dict set worst $key [list 0 $slack $start $end]
      }
      dict set worst $key [lreplace [dict get $worst $key] 0 0 [expr {[lindex [dict get $worst $key] 0] + 1}]]
    }
    puts $channel "$clock: failing register endpoints by unit pair (of the worst $count)"
    puts $channel [format "%-48s %6s %9s  %s" "start unit -> end unit" paths worst "worst start -> end"]
    dict for {key entry} $worst {
      lassign $entry paths slack start end
      puts $channel [format "%-48s %6d %9.3f  %s -> %s" $key $paths $slack $start $end]
    }
    puts $channel ""
  }
  close $channel
}

proc report_stage_timing {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  report_utilization ${prefix}_utilization.rpt
  report_region_density ${prefix}_density.rpt
  set channel [open ${prefix}_timing.rpt w]
  foreach clock {core_clk cap_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [all_registers -clock $clock -data_pins]]
    puts $channel [format "%s setup wns %.3f" $clock [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
  }
  close $channel
  report_worst_slack -max -digits 3 >> ${prefix}_timing.rpt
  report_tns -max -digits 3 >> ${prefix}_timing.rpt
  report_worst_slack -min -digits 3 >> ${prefix}_timing.rpt
  report_tns -min -digits 3 >> ${prefix}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > ${prefix}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  check_setup -verbose > ${prefix}_check_setup.rpt
  report_timing_by_unit ${prefix}_units.rpt 2000
}

# Once input delays follow the tree, the timer lists an input port without loads as an
# unconstrained endpoint of its own (demod_desc_tdata[31:29], which the design leaves unread).
# Those names are taken off the list, and its heading too when nothing else stands under it.
proc drop_unloaded_inputs {gaps} {
  set unloaded {}
  foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      lappend unloaded [get_full_name $port]
    }
  }
  set kept {}
  set heading ""
  set dropped 0
  foreach line [split $gaps \n] {
    if {[string match "*unconstrained endpoints*" $line]} {
      set heading $line
    } elseif {[string trim $line] in $unloaded} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$heading ne "" && ![regexp "There are $dropped unconstrained" $heading]} {
    set kept [linsert $kept 0 $heading]
  }
  string trim [join $kept \n]
}

# Gates of every placed stage: no unconstrained endpoint or other gap in the constraints, every
# supply pin on its net, a grid without islands, and every macro fixed inside the core without
# overlap.
proc check_stage_gates {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set channel [open ${prefix}_check_setup.rpt]
  set gaps [string trim [read $channel]]
  close $channel
  set gaps [drop_unloaded_inputs $gaps]
  set faults {}
  if {$gaps ne ""} {
    lappend faults "constraints: $gaps"
  }
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  set core [$::block getCoreArea]
  set macros [lmap inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$macro getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro [$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "$stage gates:\n[join $faults \n]"
  }
}

# Overflow by zone and region
# The router lists each overflowing gcell with its overflow, so the sums below count every gcell
# that it listed. The list has a length limit, past which the sums are lower bounds.
proc report_overflow {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  set areas $::zone_boxes
  foreach region [$::block getRegions] {
    set boxes [lmap box [$region getBoundaries] {
      lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
    }]
    lappend areas "region_[$region getName]" $boxes
  }

  set overflow [dict create]
  set gcells [dict create]
  foreach {name -} $areas {
    dict set overflow $name 0
    dict set gcells $name 0
  }
  set total 0
  set listed 0
  set channel [open ${prefix}_congestion.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> amount]} {
      set current $amount
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      incr total $current
      incr listed
      foreach {name boxes} $areas {
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            dict incr overflow $name $current
            dict incr gcells $name
            break
          }
        }
      }
    }
  }
  close $channel

  set report [open ${prefix}_overflow.rpt w]
  puts $report [format "%-20s %10s %8s" area overflow gcells]
  foreach {name -} $areas {
    puts $report [format "%-20s %10d %8d" $name [dict get $overflow $name] [dict get $gcells $name]]
  }
  puts $report [format "%-20s %10d %8d" total $total $listed]
  close $report
}

# Routed wire length of the signal and clock nets, and the router's violations by type
proc report_routing {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  set length 0
  set clock_length 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set net_length [$wire getLength]
    incr length $net_length
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_length $net_length
    }
  }
  set violations [dict create]
  set total 0
  if {[file exists ${prefix}_drc.rpt]} {
    set channel [open ${prefix}_drc.rpt]
    while {[gets $channel line] >= 0} {
      if {[regexp {violation type: *(.*)$} $line -> type]} {
        dict incr violations [string trim $type]
        incr total
      }
    }
    close $channel
  }
  set channel [open ${prefix}_routing.rpt w]
  puts $channel [format "wire_length_um %.0f" [expr {$length / double($::dbu)}]]
  puts $channel [format "clock_wire_length_um %.0f" [expr {$clock_length / double($::dbu)}]]
  puts $channel "router_violations $total"
  dict for {type count} $violations {
    puts $channel [format "  %-40s %6d" $type $count]
  }
  close $channel
}
