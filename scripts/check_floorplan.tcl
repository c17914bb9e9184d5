# Placed design against the floorplan and scan targets; any FAIL line ends the run with an error

set variant $::env(VARIANT)
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set open_items 0

# Pending misses
# A failing item that a row of signoff/pending lists is reported OPEN up to the figure that the row
# gives, and fails above it (scripts/pending_rows.tcl states the rule). A listed item that passes
# must be removed. FLOORPLAN_PENDING names another list, for the fault test.
source [file join [file dirname [info script]] pending_rows.tcl]
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "signoff/pending"}]
set pending [pending_rows $pending_file]
set failed_keys {}

# measured: the item's figure and unit, or empty for an item that has none
proc verdict {item ok text {measured {}}} {
  set key floorplan_${item}_$::variant
  lassign [pending_verdict $::pending $key $ok $text $measured] status line
  puts $line
  if {$status eq "OPEN"} {
    incr ::open_items
    lappend ::failed_keys $key
  } elseif {$status eq "FAIL"} {
    incr ::failures
    lappend ::failed_keys $key
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc on_grid {value pitch} {
  expr {abs($value / $pitch - round($value / $pitch)) < 1e-6}
}

# Outline
# The first die is fixed at freeze. The narrow die gives up a whole number of sites on the east
# edge, as many as the floorplan found for 48.0% (the utilization at freeze is checked below).
set die [$block getDieArea]
set die_width [um [$die dx]]
set east_shift [expr {$die_width - 2310.12}]
if {$variant eq "narrow"} {
  set width_ok [expr {$east_shift < 0 && [on_grid $east_shift 0.46]}]
} else {
  set width_ok [expr {abs($east_shift) < 0.01}]
}
verdict outline [expr {$width_ok && abs([um [$die dy]] - 1444.32) < 0.01}] \
  [format "die is %.2f by %.2f um (want 2310.12 less a whole number of sites for the narrow one, by 1444.32)" $die_width [um [$die dy]]]

# Macros: position of the lower-left corner before snapping, and orientation. The narrow revision
# moves only the east queue macro.
set north_row [expr {1444.32 - 2.72 - 6 * 2.72 - 416.54}]
set south_row [expr {2.72 + 6 * 2.72}]
set band_y [expr {($south_row + 416.54 + 1009.12 - 397.5) / 2}]
set macro_plan [list \
  u_work_bank0/u_macro   14.72 $north_row R180 \
  u_work_bank1/u_macro   747.96 $north_row MX \
  u_sample_bank0/u_macro 1517.08 $north_row R180 \
  u_work_bank3/u_macro   14.72 $south_row MY \
  u_work_bank2/u_macro   747.96 $south_row R0 \
  u_sample_bank1/u_macro 1517.08 $south_row MY \
  u_queue_low/u_macro    14.72 $band_y R0 \
  u_queue_high/u_macro   [expr {1815.62 + $east_shift - ($variant eq "narrow" ? 18.40 : 0.0)}] $band_y R0]
set macros {}
foreach {name x y orient} $macro_plan {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    verdict macro_missing 0 "macro $name is missing"
    continue
  }
  lappend macros $macro
  set box [$macro getBBox]
  set x_found [um [$box xMin]]
  set y_found [um [$box yMin]]
  verdict macro_orientation [expr {[$macro getOrient] eq $orient}] "$name orientation [$macro getOrient] (want $orient)"
  verdict macro_position [expr {abs($x_found - $x) <= 0.46 && abs($y_found - $y) <= 2.72}] \
    "$name at $x_found $y_found (plan $x $y, within one site and one row)"
  verdict macro_grid [expr {[on_grid $x_found 0.46] && [on_grid $y_found 2.72]}] "$name on the placement grid"
  verdict macro_fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
  verdict macro_inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "$name inside the die"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "no two macros overlap"

# Utilization as the specification defines it, after placement and repair
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]

# Utilization at freeze, from the floorplan's cell area. The first outline was sized for 43% and
# the narrow one for 48.0% of release 1.0's netlist (43.16% and 48.00%). The chip's floorplan fixes
# both dies, so release 2.0's netlist keeps them and its utilization is what its cells give: 43.32%
# and 48.18% (531,670 um2 of cells). The narrow window is restated around that figure, with the
# same width.
set layout_dir [file dirname $::env(CHECK_DEF)]
set area_report [open $layout_dir/2_floorplan_area.rpt]
set freeze_area ""
foreach line [split [read $area_report] \n] {
  regexp {^cell_area_um2 ([0-9.]+)$} $line -> freeze_area
}
close $area_report
if {$freeze_area eq ""} {
  error "check_floorplan: no cell_area_um2 in $layout_dir/2_floorplan_area.rpt"
}
set freeze_utilization [expr {100.0 * $freeze_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
if {$variant eq "narrow"} {
  set freeze_ok [expr {abs($freeze_utilization - 48.18) <= 0.05}]
  set freeze_target "48.18% within 0.05"
} else {
  set freeze_ok [expr {abs($freeze_utilization - 43.0) <= 0.5}]
  set freeze_target "43% within 0.5"
}
verdict freeze_utilization $freeze_ok [format "utilization at freeze %.2f%% (want %s)" $freeze_utilization $freeze_target]

# Placement and repair may add 10 points to the utilization at freeze.
set utilization_limit [expr {$variant eq "narrow" ? 58.0 : 53.0}]
verdict utilization [expr {$utilization <= $utilization_limit}] [format "utilization %.1f%% (at most %.0f%% once placed)" $utilization $utilization_limit] \
  [list $utilization %]

# Region density of the units' own cells
# The flow reports the density at freeze, before placement, against the 60% limit. Here the units
# hold their share of repair buffers too, which the plan allows 10 points for.
set region_limit 70.0
foreach region [$block getRegions] {
  set free 0.0
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set width [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
      set height [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + [um $width] * [um $height]}]
      }
    }
  }
  set member 0.0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set member [expr {$member + [um [$master getWidth]] * [um [$master getHeight]]}]
      set inst_box [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
            [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} { incr outside }
    }
  }
  set density [expr {$free > 0 ? 100.0 * $member / $free : 100.0}]
  verdict region_[$region getName]_density [expr {$density <= $region_limit}] [format "region %s holds %.1f%% of its free area in its units' cells (at most %.0f%%)" [$region getName] $density $region_limit] \
    [list $density %]
  verdict region_[$region getName]_members [expr {$outside == 0}] "region [$region getName]: $outside member cells outside it"
}

# Band density at freeze
# Logic cells of no region over the band's rows, less the corridor's crossing, as the placement
# stage reports it before any buffer is added. The budget comes from global route of both final
# floorplans (the specification, section Floorplan).
set band_budget 66.0
set density_report [open $layout_dir/3_place_freeze_density.rpt]
set band_density ""
foreach line [split [read $density_report] \n] {
  regexp {^band_logic\s+\S+\s+\S+\s+-\s+([0-9.]+)\s+-$} $line -> band_density
}
close $density_report
if {$band_density eq ""} {
  error "check_floorplan: no band_logic line in $layout_dir/3_place_freeze_density.rpt"
}
verdict band_density [expr {$band_density <= $band_budget}] \
  [format "band holds %.1f%% of its free area at freeze (at most %.0f%%)" $band_density $band_budget] \
  [list $band_density %]

# Keep-outs: the soft blockages over the gaps, the edge channels and the corridor hold no logic but
# buffers, hold delay cells, antenna diodes, taps, ties, the capture stages and the gates that drive
# or read the macro pins facing them, directly or through a few buffers
proc touches_macro {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} { return 1 }
      if {$depth < 3 && $neighbour ne $inst && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$neighbour getMaster] getName]] &&
          [touches_macro $neighbour [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

set corridor_west 1431.06
set corridor_east 1517.08
set soft_blockages 0
set corridor_blockages 0
set logic_in_channels {}

# A change of a routed layout names the cells that it added in CHECK_CELLS, and only those are held
# to the keep-outs, since the release's own cells were judged at its placement.
set listed_cells {}
if {[info exists ::env(CHECK_CELLS)]} {
  set channel [open $::env(CHECK_CELLS)]
  foreach name [split [string trim [read $channel]] \n] {
    set listed [$block findInst $name]
    if {$listed eq "NULL"} {
      error "check_floorplan: the listed cell $name is not in $::env(CHECK_DEF)"
    }
    dict set listed_cells [$listed getName] 1
  }
  close $channel
  if {![dict size $listed_cells]} {
    error "check_floorplan: $::env(CHECK_CELLS) lists no cell"
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  incr soft_blockages
  if {abs([um [$box xMin]] - $corridor_west) < 0.01 && abs([um [$box xMax]] - $corridor_east) < 0.01 && [um [$box dy]] > 1000} {
    incr corridor_blockages
  }
  foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} continue
    if {[dict size $listed_cells] && ![dict exists $listed_cells [$inst getName]]} continue
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|diode|tapvpwrvgnd|conb)[a-z0-9]*_} $kind] ||
        [string match u_capture_pipe/* [$inst getName]]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
        [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax] && ![touches_macro $inst]} {
      lappend logic_in_channels [$inst getName]
    }
  }
}
verdict corridor_blockage [expr {$corridor_blockages == 1}] "one soft blockage along the capture corridor"
set judged [expr {[dict size $listed_cells] ? "of the [dict size $listed_cells] listed cells " : ""}]
verdict channel_logic [expr {![llength $logic_in_channels]}] \
  "[llength $logic_in_channels] logic cells ${judged}inside the $soft_blockages channel and corridor blockages ([lrange $logic_in_channels 0 3])"

# Pins: side, layer and, for the capture bus, the corridor's ends
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

set wrong_side {}
set wrong_layer {}
set outside_corridor {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    demod_*   { set side east; set layers {met3} }
    cap_in_*  - cap_clk - cap_rst_n { set side south; set layers {met2 met4} }
    cap_out_* { set side north; set layers {met2 met4} }
    default   { set side west; set layers {met3} }
  }
  if {[pin_side $bterm] ne $side} { lappend wrong_side $name }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $layers} { lappend wrong_layer $name }
  if {$side in {south north}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $corridor_west || $x > $corridor_east} { lappend outside_corridor $name }
  }
}
verdict pin_sides [expr {![llength $wrong_side]}] "pins on their edges (wrong: [lrange $wrong_side 0 5])"
verdict pin_layers [expr {![llength $wrong_layer]}] "pins on their layers (wrong: [lrange $wrong_layer 0 5])"
verdict capture_pins [expr {![llength $outside_corridor]}] "capture pins within the corridor (outside: [lrange $outside_corridor 0 5])"

# Pins of release 1.1
# Later releases may move macros and bands, which pins.tcl places some pins from, so every pin is
# also held to the shapes that it has in the outline's pin list.
proc touched_edges {box} {
  set die [$::block getDieArea]
  set edges {}
  foreach edge {west north south east} reached [list [expr {[$box xMin] == [$die xMin]}] [expr {[$box yMax] == [$die yMax]}] \
      [expr {[$box yMin] == [$die yMin]}] [expr {[$box xMax] == [$die xMax]}]] {
    if {$reached} { lappend edges $edge }
  }
  expr {[llength $edges] ? [join $edges ,] : "none"}
}

set pin_list_file $::env(FLOW_DIR)/pins_$variant.txt
set listed_pins [dict create]
set channel [open $pin_list_file]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  if {[regexp {^units (\d+)$} $line -> units]} {
    if {$units != $dbu} {
      error "check_floorplan: $pin_list_file is in $units units per um, the layout in $dbu"
    }
    continue
  }
  if {[llength $line] != 7 || ![string is integer -strict [lindex $line 3]]} {
    error "check_floorplan: unparsed line in $pin_list_file: $line"
  }
  dict lappend listed_pins [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $listed_pins]} {
  error "check_floorplan: $pin_list_file lists no pin"
}

set found_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set found_pins [$bterm getName] {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend found_pins [$bterm getName] [list [[$box getTechLayer] getName] [touched_edges $box] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set missing_pins {}
set extra_pins {}
set other_layer {}
set moved_pins {}
dict for {name shapes} $listed_pins {
  if {![dict exists $found_pins $name]} {
    lappend missing_pins $name
    continue
  }
  set found [dict get $found_pins $name]
  if {[lsort [lmap shape $shapes { lindex $shape 0 }]] ne [lsort [lmap shape $found { lindex $shape 0 }]]} {
    lappend other_layer $name
  } elseif {[lsort $shapes] ne [lsort $found]} {
    lappend moved_pins $name
  }
}
foreach name [dict keys $found_pins] {
  if {![dict exists $listed_pins $name]} { lappend extra_pins $name }
}
set list_name [file tail $pin_list_file]
verdict pin_list_missing [expr {![llength $missing_pins]}] "[llength $missing_pins] pins of $list_name missing ([lrange $missing_pins 0 5])"
verdict pin_list_extra [expr {![llength $extra_pins]}] "[llength $extra_pins] pins not in $list_name ([lrange $extra_pins 0 5])"
verdict pin_list_layer [expr {![llength $other_layer]}] "[llength $other_layer] pins on other layers than in $list_name ([lrange $other_layer 0 5])"
verdict pin_list_moved [expr {![llength $moved_pins]}] "[llength $moved_pins] pins moved from $list_name ([lrange $moved_pins 0 5])"

# Routing layers: signals on met1 to met4, met5 only for the grid, supply pins on met5
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} { incr high_signals }
      }
    }
  }
}
verdict signal_pins [expr {$high_signals == 0}] "no signal pin on met5"
set flow_settings [open $::env(FLOW_DIR)/setup.tcl]
set settings [read $flow_settings]
close $flow_settings
verdict signal_layers [regexp {set signal_layers met1-met4} $settings] "flow routes signals on met1 to met4"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set top_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend top_layers [[$box getTechLayer] getName] }
      }
    }
  }
  verdict supply_pins [expr {[llength $top_layers] > 0 && [lsort -unique $top_layers] eq "met5"}] "$supply pins on met5 ([lsort -unique $top_layers])"
}

# Supplies of every instance
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
verdict open_supplies [expr {$open_supplies == 0}] "$open_supplies open supply pins"

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Follows a chain back from its scan_out pin through buffers and inverters to scan_in. Repair can
# rebuffer a scan net with a pair of inverters.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      return [lreverse $flops]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL" || [llength $flops] > 100000} { return {} }
  }
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdf* $kind]} { incr scan_flops }
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $kind]} { incr plain_flops }
}
verdict scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [trace_chain $chain]
  set want [expr {$chain == 7 ? "cap_clk" : "core_clk"}]
  set foreign [llength [lmap flop $flops { if {[clock_root $flop] ne $want} { set flop } else continue }]]
  verdict chain${chain} [expr {[llength $flops] > 0 && $foreign == 0}] "chain $chain: [llength $flops] flops, $foreign not on $want"
  if {[llength $flops]} {
    set last [lindex $flops end]
    set data [[$last findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "" : [driver_of $data]}]
    set tied [expr {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]}]
    verdict chain${chain}_end [expr {!$tied}] "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
  incr chained [llength $flops]
}
verdict chained_flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the eight chains"

set stale {}
dict for {key reason} $pending {
  if {[string match floorplan_*_$variant $key] && $key ni $failed_keys} {
    puts "FAIL $key is listed as pending but passes: remove its row"
    lappend stale $key
  }
}

puts "check_floorplan $variant: $failures failures, $open_items open, [llength $stale] stale pending rows"
if {$failures || [llength $stale]} {
  error "floorplan check failed"
}
