# Insertion delay, skew and slew at every clock sink of the routed layout, at each corner and mode,
# and the structure and trunk slews of the core_clk tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl

set clock_out $::env(CLOCK_OUT)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set mode_constraints [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# The layout comes as a database, or as DEF for a copy that a test has edited.
proc load_layout {libraries} {
  foreach library $libraries {
    read_liberty $library
  }
  if {[file extension $::env(CLOCK_DB)] eq ".def"} {
    read_layout_views
    read_def $::env(CLOCK_DB)
  } else {
    read_db $::env(CLOCK_DB)
  }
  set ::block [ord::get_db_block]
}

proc table_file {corner mode} {
  return $::clock_out/sinks_${corner}_$mode.txt
}

# Tree structure
# The structure of core_clk's tree is written at the slow corner in the functional mode: the
# stages from the clock's port to its earliest and latest sink, the tree cells and levels, and the
# wire of every net of the tree. The tree is found by walking down from the clock's source port
# through every cell whose output the timer holds to be on a clock network.
set structure_corner ss_100C_1v60

# Arrival of the edge that the clock's rising edge launches at a pin, rising or falling, midway
# between early and late as for the sinks
proc edge_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $text \n] {
    if {![string match "($clock ^)*" $line]} continue
    # Below an odd number of inverters the rising edge arrives as a fall, and the rise column holds
    # no figure.
    foreach {-> early late} [regexp -all -inline {\m[rf] (\S+):(\S+)} $line] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2}]
      }
    }
  }
  return ""
}

proc tree_kind {inst} {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$lib_cell eq ""} {
    return other
  }
  foreach kind {clock_gate buffer inverter} {
    if {[get_property $lib_cell is_$kind]} {
      return [string map {clock_gate gate} $kind]
    }
  }
  return other
}

# Output pins of a cell on the clock network, or none for a sink
proc clock_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Length of a net's routed wire on each layer
# A segment's rectangle runs half a wire width past each end point, so its centre line is the longer
# side less the shorter. Summed over a net this gives the database's own wire length.
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {abs($width - $height)}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

# Tree cells, other loads, sinks by level and wire of one clock
proc tree_of {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set known [dict create]
  foreach pin [clock_sinks $clock] {
    dict set known [get_full_name $pin] 1
  }

  # Walk down the tree, net by net
  # A load that is neither a tree cell nor a sink, such as an antenna diode, is counted apart.
  set cells [dict create]
  set loads [dict create]
  set sink_levels [dict create]
  set wires [dict create]
  set nets 0
  set front [list [[$block findBTerm $port] getNet] 0]
  while {[llength $front]} {
    set next {}
    foreach {net level} $front {
      incr nets
      dict for {layer length} [wire_lengths $net] {
        dict incr wires $layer $length
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set outputs [clock_outputs $inst]
        if {![llength $outputs]} {
          if {[dict exists $known [string map {\\ {}} [$iterm getName]]]} {
            dict incr sink_levels $level
          } else {
            dict set loads [$inst getName] [[$inst getMaster] getName]
          }
          continue
        }
        set name [$inst getName]
        if {[dict exists $cells $name]} continue
        dict set cells $name [list [tree_kind $inst] [[$inst getMaster] getName]]
        foreach output $outputs {
          lappend next [$output getNet] [expr {$level + 1}]
        }
      }
    }
    set front $next
  }
  dict create port $port cells $cells loads $loads sink_levels $sink_levels wires $wires nets $nets
}

# Every tree cell and other load of every clock, for the power figures by group
proc write_tree_cells {file} {
  set channel [open $file w]
  puts $channel [format "%-9s %-9s %-32s %s" clock kind cell instance]
  set count 0
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set tree [tree_of $clock]
    dict for {name cell} [dict get $tree cells] {
      lassign $cell kind master
      puts $channel [format "%-9s %-9s %-32s %s" $clock $kind $master $name]
      incr count
    }
    dict for {name master} [dict get $tree loads] {
      puts $channel [format "%-9s %-9s %-32s %s" $clock load $master $name]
      incr count
    }
  }
  puts $channel "end $count cells"
  close $channel
}

proc write_structure {clock scene file} {
  set block [ord::get_db_block]
  set tree [tree_of $clock]
  dict with tree {}
  set sink_list [lsort -integer [dict keys $sink_levels]]

  set lines [list "Tree of $clock from port $port, $scene"]
  set counts [dict create]
  set masters [dict create]
  dict for {name cell} $cells {
    lassign $cell kind master
    dict incr counts $kind
    dict incr masters $master
  }
  foreach kind {buffer inverter gate other} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend lines [format "cells %-9s %6d" $kind $count]
  }
  foreach master [lsort [dict keys $masters]] {
    lappend lines [format "master %-32s %6d" $master [dict get $masters $master]]
  }
  set load_masters [dict create]
  foreach master [dict values $loads] {
    dict incr load_masters $master
  }
  foreach master [lsort [dict keys $load_masters]] {
    lappend lines [format "other load %-28s %6d" $master [dict get $load_masters $master]]
  }
  set sink_total [tcl::mathop::+ {*}[dict values $sink_levels]]
  lappend lines [format "levels %d to %d cells from port to sink, %d sinks" [lindex $sink_list 0] \
    [lindex $sink_list end] $sink_total]
  foreach level $sink_list {
    lappend lines [format "sinks at level %-3d %6d" $level [dict get $sink_levels $level]]
  }
  set total 0
  foreach layer [lsort [dict keys $wires]] {
    set length [microns [dict get $wires $layer]]
    set total [expr {$total + $length}]
    lappend lines [format "wire %-6s %12.1f um" $layer $length]
  }
  lappend lines [format "wire %-6s %12.1f um on %d nets" total $total $nets]

  # Stages to the earliest and latest sink
  set sinks {}
  foreach pin [clock_sinks $clock] {
    set arrival [edge_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      lappend sinks [list $arrival $pin]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  foreach {label entry} [list earliest [lindex $sinks 0] latest [lindex $sinks end]] {
    lassign $entry arrival sink
    lappend lines "" "Stages to the $label sink [get_full_name $sink] ($scene, ns and ps)"
    lappend lines [format "%5s %-44s %-32s %9s %9s %8s %8s %8s %8s" stage instance cell x_um y_um in_ns out_ns delay_ps \
      slew_ps]
    set stages {}
    set iterm [[$block findInst [get_full_name [$sink instance]]] findITerm [get_property $sink lib_pin_name]]
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength $stages] < 64} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set input ""
      foreach candidate [$inst getITerms] {
        if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
        set pin [get_pins -quiet [string map {\\ {}} [$candidate getName]]]
        if {$pin ne "" && [sta::is_clock $pin]} {
          set input $candidate
          break
        }
      }
      if {$input eq ""} break
      set stages [linsert $stages 0 [list $inst $input $driver]]
      set net [$input getNet]
    }
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      error "clock tree: the way up from [get_full_name $sink] stops short of the $clock port"
    }
    set number 0
    foreach stage $stages {
      lassign $stage inst input output
      set in_pin [get_pins [string map {\\ {}} [$input getName]]]
      set out_pin [get_pins [string map {\\ {}} [$output getName]]]
      set in_arrival [edge_arrival $in_pin $clock $scene]
      set out_arrival [edge_arrival $out_pin $clock $scene]
      if {$in_arrival eq "" || $out_arrival eq ""} {
        error "clock tree: no arrival of $clock read at [$inst getName]"
      }
      set box [$inst getBBox]
      lappend lines [format "%5d %-44s %-32s %9.1f %9.1f %8.3f %8.3f %8.1f %8.1f" [incr number] [$inst getName] \
        [[$inst getMaster] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $in_arrival $out_arrival \
        [expr {($out_arrival - $in_arrival) * 1000}] [expr {[get_property $out_pin slew_max] * 1000}]]
    }
    set box [[$iterm getInst] getBBox]
    lappend lines [format "%5s %-44s %-32s %9.1f %9.1f %8.3f %8s %8s %8.1f" sink [get_full_name $sink] \
      [[[$iterm getInst] getMaster] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $arrival - - [expr {[get_property $sink slew_max] * 1000}]]
  }
  lappend lines "end structure"

  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "clock tree structure: [dict size $cells] tree cells, levels [lindex $sink_list 0] to [lindex $sink_list end]"
}

# Trunk slews
# The trunk is the first four levels of tree cells below the clock's port: the root, hubs,
# branches and taps. A stage's slew is the greatest at its output and at every input on its net,
# because the edge is slowest at the far end of a long wire.
set trunk_levels 4

proc write_trunk {clock scene file} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set nets [list [[$block findBTerm $port] getNet]]
  set lines [list "Trunk of $clock, $scene" [format "%5s %-28s %-28s %6s %9s %9s  %s" level instance cell loads out_ps \
    worst_ps "worst pin"]]
  set count 0
  set seen [dict create]
  for {set level 1} {$level <= $::trunk_levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [clock_outputs $inst] {
          set out_net [$output getNet]
          set out_pin [get_pins [string map {\\ {}} [$output getName]]]
          set out_slew [get_property $out_pin slew_max]
          if {$out_slew eq ""} {
            error "clock tree: no slew at [get_full_name $out_pin]"
          }
          set worst $out_slew
          set worst_pin [get_full_name $out_pin]
          set loads 0
          foreach load [$out_net getITerms] {
            if {[$load isOutputSignal]} continue
            incr loads
            set slew [get_property [get_pins [string map {\\ {}} [$load getName]]] slew_max]
            if {$slew ne "" && $slew > $worst} {
              set worst $slew
              set worst_pin [string map {\\ {}} [$load getName]]
            }
          }
          lappend lines [format "%5d %-28s %-28s %6d %9.1f %9.1f  %s" $level [$inst getName] [[$inst getMaster] getName] \
            $loads [expr {$out_slew * 1000}] [expr {$worst * 1000}] $worst_pin]
          lappend next $out_net
          incr count
        }
      }
    }
    set nets $next
  }
  lappend lines "end trunk $count stages"
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "clock tree trunk: $count stages in $::trunk_levels levels"
}

# Timing of one corner
# A session with CLOCK_CORNER set times that corner in both modes and writes a table of every sink.
# Each corner gets a session of its own because, with several corners loaded, the timer mixes
# corners in the latency of generated and divided clocks. This design has neither, and a trial
# with all three corners in one session gave the same latency at every sink, but a session per
# corner stays right if such a clock is added.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  if {$corner ni $corners} {
    error "clock tree: unknown corner $corner"
  }
  set libraries [concat $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib $::env(SRAM_LIBS)]
  load_layout $libraries

  dict for {mode constraints} $mode_constraints {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
  set ::clock_tree_built 1
  dict for {mode constraints} $mode_constraints {
    set_mode $mode
    read_constraints $constraints
    set_propagated_clock [all_clocks]
  }

  # The wires come as sign-off extracts them, from this corner's SPEF.
  set spef $clock_out/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "clock tree: no parasitics for $corner ($spef)"
  }
  read_spef $spef

  # Every clock pin of a flop or a macro is a sink, whether a clock reaches it or not. Clock
  # gates are part of the tree and are not registers here.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set sinks [lsort -stride 2 -index 0 $sinks]

  dict for {mode constraints} $mode_constraints {
    set_mode $mode
    set scene ${mode}_$corner
    set clocks_at [dict create]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach pin [clock_sinks $name] {
        dict lappend clocks_at [get_full_name $pin] $name
      }
    }

    # The latency of a sink is its rising edge's arrival midway between the early and late
    # arrivals, which differ by the on-chip variation derates.
    # The slew is the greater of rise and fall at the clock pin.
    set channel [open [table_file $corner $mode] w]
    puts $channel [format "%-9s %-8s %10s %8s  %s" clock kind latency_ns slew_ps pin]
    set rows 0
    foreach {name pin} $sinks {
      set master [[$::block findInst [get_full_name [$pin instance]]] getMaster]
      set kind [expr {[$master isBlock] ? "macro" : "register"}]
      set clocks [expr {[dict exists $clocks_at $name] ? [dict get $clocks_at $name] : "-"}]
      set slew [get_property $pin slew_max]
      set slew [expr {$slew eq "" ? "-" : [format %.1f [expr {$slew * 1000}]]}]
      foreach clock $clocks {
        set latency "-"
        if {$clock ne "-"} {
          set latency [clock_latency_at $pin $clock $scene]
          if {$latency eq ""} {
            set latency "-"
          } else {
            set latency [format %.4f $latency]
          }
        }
        puts $channel [format "%-9s %-8s %10s %8s  %s" $clock $kind $latency $slew $name]
        incr rows
      }
    }
    puts $channel "end $rows rows, [dict size $sinks] sinks"
    close $channel
    puts "clock tree $corner $mode: [dict size $sinks] sinks in $rows rows"
  }

  if {$corner eq $structure_corner} {
    write_structure core_clk func_$corner $clock_out/structure.txt
    write_trunk core_clk func_$corner $clock_out/trunk.txt
    write_tree_cells $clock_out/tree_cells.txt
  }
  exit 0
}

# Checks and summary
# The last session reads the tables of every corner and mode, holds them to the netlist and the
# tree, and exits 1 on any FAIL line.
load_layout [concat $::env(STD_LIB) $::env(SRAM_LIBS)]
set variant $::env(VARIANT)
set failures 0
set open_items 0

# Pending misses
# A failing item that a row of signoff/pending lists is reported OPEN up to the figure that the row
# gives, and fails above it (scripts/pending_rows.tcl states the rule). A listed item that passes
# must be removed. The fault test reads no list (CLOCK_PENDING=/dev/null), so that every item its
# faults break fails.
source [file join [file dirname [info script]] pending_rows.tcl]
set pending_file [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "signoff/pending"}]
set pending [pending_rows $pending_file]
set failed_keys {}

# measured: the item's figure and unit, or empty for an item that has none
proc verdict {item ok text {measured {}}} {
  set key clock_${item}_$::variant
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

# A few names of a list, in parentheses, for a verdict line
proc sample {names} {
  if {![llength $names]} {
    return ""
  }
  if {[llength $names] > 3} {
    return " ([join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more)"
  }
  return " ([join $names {, }])"
}

# Sinks of the netlist
set netlist_sinks [lsort [lmap pin [all_registers -clock_pins] { get_full_name $pin }]]
set sequential [dict create]
set netlist_registers {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_clock_pins $iterm
      }
    }
    continue
  }
  set master_name [$master getName]
  if {![dict exists $sequential $master_name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set sequential $master_name [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]
      && ![get_property $lib_cell is_clock_gate]}]
  }
  # The database escapes brackets in names, and the timer's names, which the tables hold, do not.
  if {[dict get $sequential $master_name]} {
    lappend netlist_registers [string map {\\ {}} [$inst getName]]
  }
}

# Tables
# A table is whole when its last line counts its rows. Any other line must parse.
set tables [dict create]
set tables_read 0
set report_faults {}
foreach corner $corners {
  foreach mode [dict keys $mode_constraints] {
    set file [table_file $corner $mode]
    if {![file exists $file]} {
      lappend report_faults "$corner $mode: no table"
      continue
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set rows {}
    set count ""
    set bad 0
    foreach line [lrange $lines 1 end] {
      if {$count eq "" && [regexp {^end (\d+) rows, \d+ sinks$} $line -> count]} continue
      if {$count ne "" || ![regexp {^(\S+)\s+(register|macro)\s+(-|-?[0-9.]+)\s+(-|[0-9.]+)\s+(\S+)$} $line -> clock kind latency slew pin]} {
        incr bad
        continue
      }
      lappend rows [list $clock $kind $latency $pin $slew]
    }
    set pins [lsort -unique [lmap row $rows { lindex $row 3 }]]
    if {$bad} {
      lappend report_faults "$corner $mode: $bad unparsed lines"
    } elseif {$count eq ""} {
      lappend report_faults "$corner $mode: table cut short"
    } elseif {$count != [llength $rows]} {
      lappend report_faults "$corner $mode: $count rows counted, [llength $rows] found"
    } elseif {$pins ne $netlist_sinks} {
      lappend report_faults "$corner $mode: table lists [llength $pins] of the netlist's [llength $netlist_sinks] sinks"
    }
    dict set tables $corner $mode $rows
    incr tables_read
  }
}
set table_count [expr {[llength $corners] * [dict size $mode_constraints]}]

# The structure of the tree is whole when it ends on its closing line.
set structure {}
if {![file exists $clock_out/structure.txt]} {
  lappend report_faults "no tree structure"
} else {
  set channel [open $clock_out/structure.txt]
  set structure [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $structure end] ne "end structure"} {
    lappend report_faults "tree structure cut short"
  }
}

# The trunk's table is whole when its closing line counts its stages.
set trunk_rows {}
set trunk_lines {}
if {![file exists $clock_out/trunk.txt]} {
  lappend report_faults "no trunk table"
} else {
  set channel [open $clock_out/trunk.txt]
  set trunk_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set count ""
  foreach line [lrange $trunk_lines 2 end] {
    if {[regexp {^end trunk (\d+) stages$} $line -> count]} break
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> level inst cell loads out worst pin]} {
      lappend report_faults "trunk table line '$line' unparsed"
      continue
    }
    lappend trunk_rows [list $inst $worst $pin]
  }
  if {$count eq "" || $count != [llength $trunk_rows]} {
    lappend report_faults "trunk table cut short"
  }
}
verdict report [expr {![llength $report_faults]}] \
  "$table_count tables of [llength $netlist_sinks] sinks, the tree structure and the trunk table, whole and parsed[sample $report_faults]"

# Summary
proc summary_row {clock corner mode kind rows} {
  set values {}
  set slews {}
  foreach row $rows {
    lassign $row row_clock row_kind latency pin slew
    if {$row_clock ne $clock || $latency eq "-" || ($kind ne "all" && $row_kind ne $kind)} continue
    lappend values [list $latency $pin]
    if {$slew ne "-"} {
      lappend slews [list $slew $pin]
    }
  }
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real -index 0 $values]
  lassign [lindex $values 0] low earliest
  lassign [lindex $values end] high latest
  set mean [expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / [llength $values]}]
  lassign [lindex [lsort -real -index 0 $slews] end] slew slew_pin
  if {$slew eq ""} {
    lassign {- -} slew slew_pin
  }
  list [format "%-9s %-13s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f %13s" $clock $corner $mode $kind [llength $values] \
    $low $mean $high [expr {$high - $low}] $slew] \
    [format "%-9s %-13s %-6s %-9s %s (%.3f) to %s (%.3f), slew %s ps at %s" $clock $corner $mode $kind \
      $earliest $low $latest $high $slew $slew_pin]
}

set summary [list [format "%-9s %-13s %-6s %-9s %6s %8s %8s %8s %8s %13s" clock corner mode kind sinks min_ns mean_ns \
  max_ns skew_ns max_slew_ps]]
set pairs [list "Earliest and latest sink (ns), and the sink of the greatest slew"]
dict for {corner modes} $tables {
  dict for {mode rows} $modes {
    foreach clock {core_clk cap_clk} {
      foreach kind {register macro all} {
        lassign [summary_row $clock $corner $mode $kind $rows] line pair
        if {$line ne ""} {
          lappend summary $line
          lappend pairs $pair
        }
      }
    }
  }
}

# Insertion delay of core_clk
# The latest sink at the slow corner, in either mode, must come within 3.0 ns and within 15% of
# the shortest insertion delay that the floorplan allows (the specification, section Clocking).
set insertion_limit 3.0
set shortest_insertion 2.25
set latest_core 0.0
set latest_core_pin -
foreach mode [dict keys $mode_constraints] {
  if {![dict exists $tables ss_100C_1v60 $mode]} continue
  foreach row [dict get $tables ss_100C_1v60 $mode] {
    lassign $row clock kind latency pin
    if {$clock eq "core_clk" && $latency ne "-" && $latency > $latest_core} {
      set latest_core $latency
      set latest_core_pin $pin
    }
  }
}
verdict insertion [expr {$latest_core > 0 && $latest_core <= $insertion_limit}] \
  [format "core_clk's latest sink at ss_100C_1v60 %.3f ns at %s (at most %.1f ns)" $latest_core $latest_core_pin $insertion_limit] \
  [list $latest_core ns]
verdict insertion_bound [expr {$latest_core > 0 && $latest_core <= 1.15 * $shortest_insertion}] \
  [format "core_clk's latest sink at ss_100C_1v60 %.3f ns (at most 15%% over the shortest, %.2f ns: %.3f ns)" \
    $latest_core $shortest_insertion [expr {1.15 * $shortest_insertion}]] [list $latest_core ns]

# Trunk slew
# Every stage from the root to the taps must keep its net within 0.35 ns at the slow corner (the
# specification, section Clocking). The leaves keep the slew that they are built to and have no
# limit here, so their worst figure is only reported.
set trunk_limit_ps 350.0
set over {}
set worst_trunk {0.0 - -}
foreach row $trunk_rows {
  lassign $row inst worst pin
  if {$worst > [lindex $worst_trunk 0]} {
    set worst_trunk [list $worst $inst $pin]
  }
  if {$worst > $trunk_limit_ps} {
    lappend over "$inst [format %.1f $worst] ps at $pin"
  }
}
if {![llength $trunk_rows]} {
  set text "no stage of core_clk's trunk read"
} elseif {[llength $over]} {
  set shown [lrange $over 0 5]
  set more [expr {[llength $over] > 6 ? ", and [expr {[llength $over] - 6}] more" : ""}]
  set text [format "%d of %d stages of core_clk's trunk over %.2f ns at ss_100C_1v60: %s%s" [llength $over] \
    [llength $trunk_rows] [expr {$trunk_limit_ps / 1000}] [join $shown {, }] $more]
} else {
  lassign $worst_trunk worst inst pin
  set text [format "%d stages of core_clk's trunk, root to taps, within %.2f ns at ss_100C_1v60 (worst %.1f ps at %s, %s)" \
    [llength $trunk_rows] [expr {$trunk_limit_ps / 1000}] $worst $inst $pin]
}
verdict trunk_slew [expr {[llength $trunk_rows] && ![llength $over]}] $text \
  [expr {[llength $trunk_rows] ? [list [lindex $worst_trunk 0] ps] : {}}]

set leaf_slew {0.0 -}
foreach mode [dict keys $mode_constraints] {
  if {![dict exists $tables ss_100C_1v60 $mode]} continue
  foreach row [dict get $tables ss_100C_1v60 $mode] {
    lassign $row clock kind latency pin slew
    if {$clock eq "core_clk" && $slew ne "-" && $slew > [lindex $leaf_slew 0]} {
      set leaf_slew [list $slew $pin]
    }
  }
}
set leaf_text [format "core_clk's worst sink clock-pin slew at ss_100C_1v60: %.1f ps at %s" {*}$leaf_slew]
puts "FIGURE $leaf_text"

# Every sink reached by a clock, with a propagated rising arrival from it
set unclocked [dict create]
set no_arrival [dict create]
set tally [dict create]
set clocked_registers [dict create]
dict for {corner modes} $tables {
  dict for {mode rows} $modes {
    set none {}
    set missing {}
    foreach row $rows {
      lassign $row clock kind latency pin
      if {$clock eq "-"} {
        lappend none "$pin ($kind)"
        continue
      }
      if {$latency eq "-"} {
        lappend missing "$pin ($clock)"
        continue
      }
      dict lappend clocked_registers [file dirname $pin] "$corner $mode"
      set key [list $corner $mode "$clock $kind"]
      dict set tally {*}$key [expr {[dict exists $tally {*}$key] ? [dict get $tally {*}$key] + 1 : 1}]
    }
    if {[llength $none]} {
      dict lappend unclocked "[llength $none][sample $none]" "$corner $mode"
    }
    if {[llength $missing]} {
      dict lappend no_arrival "[llength $missing][sample $missing]" "$corner $mode"
    }
  }
}

# Sinks found in several tables are named once, with the tables that list them.
proc by_table {found} {
  if {![dict size $found]} {
    return "none in the $::tables_read tables read"
  }
  set parts {}
  dict for {sinks tables} $found {
    set where [expr {[llength $tables] == $::table_count ? "all $::table_count tables" : [join $tables {, }]}]
    lappend parts "$sinks in $where"
  }
  join $parts {; }
}

verdict reached [expr {![dict size $unclocked]}] "sinks that no clock reaches: [by_table $unclocked]"
verdict arrival [expr {![dict size $no_arrival]}] "clocked sinks without a propagated rising arrival: [by_table $no_arrival]"

# Sink counts by corner and mode
set macro_counts {}
set count_sets {}
foreach corner $corners {
  foreach mode [dict keys $mode_constraints] {
    set found [expr {[dict exists $tally $corner $mode] ? [dict get $tally $corner $mode] : {}}]
    set macros [expr {[dict exists $found "core_clk macro"] ? [dict get $found "core_clk macro"] : 0}]
    lappend macro_counts $macros
    lappend count_sets [lsort -stride 2 -index 0 $found]
  }
}
set macro_pin_count [llength $macro_clock_pins]
verdict macro_count [expr {[lsort -unique $macro_counts] eq "16"}] \
  "core_clk reaches 16 macro clock pins in every corner and mode ([join [lsort -unique $macro_counts] {, }] of the netlist's $macro_pin_count)"
set distinct [lsort -unique $count_sets]
set count_text [lmap set $distinct {
  expr {[llength $set] ? [join [lmap {key count} $set { string cat $key " " $count }] {, }] : "no sinks"}
}]
verdict sink_counts [expr {[llength $distinct] == 1}] \
  "sink counts equal in every corner and mode ([join $count_text { / }])"

# Registers of the netlist
# A register counts as a sink when its clock pin has a clocked arrival in all corners and modes.
set lost {}
foreach name $netlist_registers {
  if {![dict exists $clocked_registers $name] ||
      [llength [lsort -unique [dict get $clocked_registers $name]]] < $table_count} {
    lappend lost $name
  }
}
verdict registers [expr {![llength $lost]}] \
  "[expr {[llength $netlist_registers] - [llength $lost]}] of the netlist's [llength $netlist_registers] registers are sinks of a clock everywhere[sample $lost]"

# Macro clock pins on the register tree
# The specification puts the macro clock pins on core_clk's register tree, balanced with the
# flops. We hold each pin to three rules: its net is driven by a cell of the tree (a buffer, an
# inverter or a clock gate), the tree cells behind it lead back to the core_clk port, and it sits
# as many tree cells below the port as the clock pins of some core_clk flops do, that is at the
# flops' leaf level. A pin on the port, on another clock's tree or on a short branch of its own
# fails. Latency and skew stand in the tables, so the rules judge only the structure.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tree_cell [dict create]
proc is_tree_cell {inst} {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::tree_cell $master_name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set ::tree_cell $master_name [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] ||
      [get_property $lib_cell is_inverter] || [get_property $lib_cell is_clock_gate])}]
  }
  dict get $::tree_cell $master_name
}

# Port at the root of a net and the number of tree cells on the way, or no port where the way
# leaves the tree
proc tree_root {net} {
  set depth 0
  while {$net ne "NULL" && $depth < 64} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $depth]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    incr depth
  }
  list "" $depth
}

set flop_nets [dict create]
foreach name $netlist_registers {
  set iterm [[$block findInst $name] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set flop_nets [$iterm getNet] 1
  }
}
set flop_depths [dict create]
foreach net [dict keys $flop_nets] {
  lassign [tree_root $net] port depth
  if {$port eq "core_clk"} {
    dict incr flop_depths $depth
  }
}
set flop_levels [lsort -integer [dict keys $flop_depths]]

set tree_lines [list [format "%-28s %-26s %6s  %s" "macro clock pin" driver depth root]]
set off_tree {}
foreach iterm $macro_clock_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set driver_name "-"
  set root "-"
  set depth "-"
  set fault ""
  if {$net eq "NULL"} {
    set fault "open"
  } elseif {[llength [$net getBTerms]]} {
    set fault "on port [[lindex [$net getBTerms] 0] getName]"
  } elseif {[set driver [driver_of $net]] eq ""} {
    set fault "no driver"
  } else {
    set driver_name [[$driver getInst] getName]
    lassign [tree_root $net] root depth
    if {![is_tree_cell [$driver getInst]]} {
      set fault "driven by [[[$driver getInst] getMaster] getName], no cell of the tree"
    } elseif {$root ne "core_clk"} {
      set fault [expr {$root eq "" ? "leaves the tree" : "on the tree of $root"}]
    } elseif {$depth ni $flop_levels} {
      set fault "$depth cells below the port, no flop's level"
    }
  }
  lappend tree_lines [format "%-28s %-26s %6s  %s" $pin $driver_name $depth [expr {$fault eq "" ? $root : $fault}]]
  if {$fault ne ""} {
    lappend off_tree "$pin $fault"
  }
}
set level_counts [join [lmap level $flop_levels { string cat [dict get $flop_depths $level] " at " $level }] {, }]
lappend tree_lines "core_clk flop clock nets by tree cells below the port: $level_counts"
verdict macro_tree [expr {![llength $off_tree] && [llength $macro_clock_pins] == 16}] \
  "[expr {[llength $macro_clock_pins] - [llength $off_tree]}] of [llength $macro_clock_pins] macro clock pins at the flops' leaf level of core_clk's tree (levels [join $flop_levels {, }])[sample $off_tree]"

# Report
set channel [open $clock_out/clock_tree.rpt w]
puts $channel [join $summary \n]
puts $channel ""
puts $channel [join $pairs \n]
puts $channel ""
puts $channel [join $tree_lines \n]
puts $channel ""
puts $channel [join [lrange $structure 0 end-1] \n]
puts $channel ""
puts $channel [join [lrange $trunk_lines 0 end-1] \n]
puts $channel $leaf_text
close $channel
puts [join $summary \n]

set stale {}
dict for {key reason} $pending {
  if {[string match clock_*_$variant $key] && $key ni $failed_keys} {
    puts "FAIL $key is listed as pending but passes: remove its row"
    lappend stale $key
  }
}

puts "clock_tree $variant: $failures failures, $open_items open, [llength $stale] stale pending rows"
if {$failures || [llength $stale]} {
  exit 1
}
