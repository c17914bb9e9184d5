# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# core_clk plan
# The tree follows the plan of the specification (section Clocking). An inverter trunk runs from
# the west pin to a hub at the middle of the register band, an H of inverters spreads it to taps
# on a grid over the band, and every tap drives the clock gates and drivers of the registers
# around it. Each clock gate is copied to every tap that has registers of its unit, so that a
# gated register has as many stages above it as a free one. Every leaf buffer drives a small
# cluster of registers or one macro clock pin.
set trunk_slew 0.35
set leaf_slew 0.15
set leaf_sinks 24
set leaf_span 130.0
set leaves_per_group 4
set tap_columns 8
set tap_rows 2
set inverter sky130_fd_sc_hd__clkinv_16
set head_buffer sky130_fd_sc_hd__clkbuf_4
set group_cell sky130_fd_sc_hd__clkinv_8
set leaf_cell sky130_fd_sc_hd__clkinv_8

# Distance between trunk inverters, in um: the longest met3/met4 wire that a clkinv_16 drives
# into the next one within the trunk's slew at the slow corner (the specification, section
# Clocking).
set trunk_reach 1600.0

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [um $x] [um $y]
}

proc lib_cell_is {inst property} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell $property]}
}

proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

# Sinks by query
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set gates {}
set gate_clock_pin [dict create]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [list {*}[pin_xy $iterm] $iterm macro]
  } elseif {[lib_cell_is $inst is_clock_gate]} {
    lappend gates $inst
    dict set gate_clock_pin $inst [[$iterm getMTerm] getName]
  } elseif {[lib_cell_is $inst is_sequential]} {
    lappend sinks [list {*}[pin_xy $iterm] $iterm free]
  } else {
    error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] on core_clk is neither a register, a macro nor a clock gate"
  }
}
foreach gate $gates {
  set gated_net [[output_of $gate] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list {*}[pin_xy $iterm] $iterm $gate]
  }
}
puts "clock tree: core_clk has [llength $sinks] sinks and [llength $gates] clock gates"

# Taps
# The taps stand on a grid over the registers. Macro clock pins outside it join their nearest
# tap.
set xs {}
set ys {}
foreach sink $sinks {
  lassign $sink x y iterm kind
  if {$kind eq "macro"} continue
  lappend xs $x
  lappend ys $y
}
set reg_west [tcl::mathfunc::min {*}$xs]
set reg_east [tcl::mathfunc::max {*}$xs]
set reg_south [tcl::mathfunc::min {*}$ys]
set reg_north [tcl::mathfunc::max {*}$ys]
set tap_width [expr {($reg_east - $reg_west) / $tap_columns}]
set tap_height [expr {($reg_north - $reg_south) / $tap_rows}]
set hub_x [expr {($reg_west + $reg_east) / 2}]
set hub_y [expr {($reg_south + $reg_north) / 2}]

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink x y iterm kind
  set column [clamp [expr {int(floor(($x - $reg_west) / $tap_width))}] 0 [expr {$tap_columns - 1}]]
  set row [clamp [expr {int(floor(($y - $reg_south) / $tap_height))}] 0 [expr {$tap_rows - 1}]]
  dict lappend groups [list $column $row $kind] $sink
}

# Clusters
# A set of sinks is halved across its longer side until each part holds at most the given count
# within the given half perimeter.
proc bisect {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $count $span] [bisect [lrange $sorted $half end] $count $span]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cells and nets of the tree
set made_cells {}
proc add_cell {master_name name x y input_net {input_pin ""}} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set core [$::block getCoreArea]
  set x [clamp [dbu $x] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp [dbu $y] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$input_pin ne ""} {
    [$inst findITerm $input_pin] connect $input_net
  } else {
    [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] connect $input_net
  }
  lappend ::made_cells $inst
  return $inst
}

# A net is named after its driver, with a suffix, since a netlist may not give a cell and a net
# one name.
proc drive_net {inst name} {
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Root and trunk
# The root stands at the pin. The trunk runs east at the pin's height to below the hub, then
# north to it, with an inverter every trunk_reach um. Below the trunk come the hub, four branches
# and the taps, and below each tap a head, a group inverter and a leaf inverter. The trunk takes an
# odd count of inverters, so that every sink gets a rising edge.
set trunk_length [expr {abs($hub_x - $pin_x) + abs($hub_y - $pin_y)}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_reach))}]
if {$trunk_stages % 2 == 0} {
  incr trunk_stages
}
set net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set along [expr {$trunk_length * $stage / $trunk_stages}]
  set east [expr {abs($hub_x - $pin_x)}]
  if {$along <= $east} {
    set x [expr {$pin_x + $along}]
    set y $pin_y
  } else {
    set x $hub_x
    set y [expr {$pin_y + ($along - $east) * ($hub_y > $pin_y ? 1 : -1)}]
  }
  set inst [add_cell $inverter core_clk_trunk_$stage $x $y $net]
  set net [drive_net $inst core_clk_trunk_$stage]
}

# Hub, branches and taps
# An H over the band: the hub drives a branch between each pair of tap columns, and each branch
# the taps of its two columns.
set hub [add_cell $inverter core_clk_hub $hub_x $hub_y $net]
set hub_net [drive_net $hub core_clk_hub]
set tap_nets [dict create]
for {set pair 0} {$pair < $tap_columns / 2} {incr pair} {
  set branch_x [expr {$reg_west + (2 * $pair + 1) * $tap_width}]
  set branch [add_cell $inverter core_clk_branch_$pair $branch_x $hub_y $hub_net]
  set branch_net [drive_net $branch core_clk_branch_$pair]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    for {set row 0} {$row < $tap_rows} {incr row} {
      set used 0
      foreach key [dict keys $groups] {
        if {[lindex $key 0] == $column && [lindex $key 1] == $row} {
          set used 1
        }
      }
      if {!$used} continue
      set tap_x [expr {$reg_west + ($column + 0.5) * $tap_width}]
      set tap_y [expr {$reg_south + ($row + 0.5) * $tap_height}]
      set tap [add_cell $inverter core_clk_tap_${column}_$row $tap_x $tap_y $branch_net]
      dict set tap_nets [list $column $row] [drive_net $tap core_clk_tap_${column}_$row]
    }
  }
}

# Heads, groups and leaves
# Each group of a tap (free registers, macro clock pins, or the registers of one clock gate) is
# cut into leaf clusters, and the leaves into sets of leaves_per_group. Each set gets a head, a
# group inverter and its leaf inverters. The head is a copy of the clock gate, or for free
# registers and macros a buffer of about the gate's delay. The first copy of each gate keeps the
# gate's own instance and output net.
set gate_copies [dict create]
set set_count 0
set leaf_count 0
dict for {key members} $groups {
  lassign $key column row kind
  set tap_net [dict get $tap_nets [list $column $row]]
  set span [expr {$kind eq "macro" ? 1.0 : $leaf_span}]
  set clusters [bisect $members $leaf_sinks $span]
  set leaves [lmap cluster $clusters { list {*}[centroid $cluster] $cluster }]
  set per_group [expr {$kind eq "macro" ? 1 : $leaves_per_group}]
  foreach set [bisect $leaves $per_group 1e9] {
    lassign [centroid $set] x y
    set name core_clk_set_$set_count
    if {$kind in {free macro}} {
      set head [add_cell $head_buffer ${name}_head $x $y $tap_net]
      set head_net [drive_net $head ${name}_head]
    } else {
      set gate $kind
      set copies [expr {[dict exists $gate_copies $gate] ? [dict get $gate_copies $gate] : 0}]
      set clock_pin [dict get $gate_clock_pin $gate]
      if {$copies == 0} {
        set head $gate
        move_sink [$gate findITerm $clock_pin] $tap_net
        $gate setLocation [dbu $x] [dbu $y]
        set head_net [[output_of $gate] getNet]
        foreach iterm [$head_net getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      } else {
        set head [add_cell [[$gate getMaster] getName] [$gate getName]_copy$copies $x $y $tap_net $clock_pin]
        foreach iterm [$gate getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne $clock_pin} {
            [$head findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set head_net [drive_net $head [[[output_of $gate] getNet] getName]_copy$copies]
      }
      dict set gate_copies $gate [incr copies]
    }
    set group [add_cell $group_cell ${name}_group $x $y $head_net]
    set group_net [drive_net $group ${name}_group]
    foreach leaf $set {
      lassign $leaf x y cluster
      set buffer [add_cell $leaf_cell core_clk_leaf_$leaf_count $x $y $group_net]
      set leaf_net [drive_net $buffer core_clk_leaf_$leaf_count]
      foreach sink $cluster {
        move_sink [lindex $sink 2] $leaf_net
      }
      incr leaf_count
    }
    incr set_count
  }
}
dict for {gate copies} $gate_copies {
  puts "clock tree: [$gate getName] in $copies copies"
}
puts "clock tree: core_clk has [llength $made_cells] new cells, [dict size $tap_nets] taps, $set_count groups, $leaf_count leaves"

# cap_clk
# cap_clk's registers all stand in the corridor's capture regions, so its tree stays there. The
# tree builder builds it.
set capture_net [[$block findBTerm cap_clk] getNet]
clock_tree_synthesis -clk_nets [$capture_net getName] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.15 -max_slew $leaf_slew -apply_ndr none -sink_clustering_max_diameter 100

# Legalization
global_connect
legalize_outside_keepouts
check_placement -verbose

# Timing with the tree
# The port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

report_stage_timing 4_cts
save_stage 4_cts
check_stage_gates 4_cts
