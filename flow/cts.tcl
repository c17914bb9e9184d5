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
# The tree follows the plan of the specification (section Clocking). The root inverter at the west
# pin drives four hubs, one for each half of the registers' span and each row of taps. A hub drives
# a branch for each pair of columns in its half, and a branch the taps of its two columns. A tap
# drives the heads of its area: a copy of a clock gate for each group of that gate's registers, a
# buffer for free registers, and for a macro clock pin its SRAM wrapper's port gate. Each head
# drives one group inverter, and each group inverter a few leaf inverters, each over a small
# cluster of registers or one macro clock pin. Every path from the pin thus passes root, hub,
# branch, tap, head, group and leaf, six of them inverters, so every sink gets a rising edge. A
# head that stays early has a delay buffer between its tap and itself.
set trunk_slew 0.35
set head_slew 0.65
set leaf_slew 0.15
set leaf_sinks 28
set leaf_span 150.0
set leaves_per_group 6
set groups_per_head 1
set columns 8
set rows 2
set inverter sky130_fd_sc_hd__clkinv_16
set branch_cell sky130_fd_sc_hd__clkinv_16
# The two east columns hold few registers beside the queue and sample banks, so their taps are
# smaller and stand nearer the pin (offsets in column widths), which shortens the longest branch.
set tap_cells [concat [lrepeat 6 sky130_fd_sc_hd__clkinv_16] [lrepeat 2 sky130_fd_sc_hd__clkinv_8]]
set tap_offsets {0 0 0 0 0 0 0.5 0.8}
set branch_reach 800.0
# A branch drives at most taps_per_branch taps, and the further second taps of its areas hang on a
# copy of the branch beside it, on the same hub: five taps on one branch passed the trunk's slew
# (run T9, 0.358 and 0.387 ns). With three taps a branch, three copies loaded two hubs past it
# (run T10b), and a clkinv_8 copy passed it at its own output (run T10c).
set taps_per_branch 4
set branch_copy_cell sky130_fd_sc_hd__clkinv_16
# The routed trunk comes later than its placement estimate, the more so the longer it is: in run
# T9 the extraction's excess at a head's input was 0.41 times the estimated arrival there, less a
# constant (residual 0.02 ns; 0.40 in run T10b). The balance judges each head with that excess.
set trunk_error 0.41
# Heads that stay early at their slowest choice get one of these cells ahead of their clock input.
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set delay_gap 0.08
set head_buffer sky130_fd_sc_hd__clkbuf_4
set group_cell sky130_fd_sc_hd__clkinv_16
set leaf_cell sky130_fd_sc_hd__clkinv_8
set small_leaf_cell sky130_fd_sc_hd__clkinv_4
set small_leaf_sinks 12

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

# Port gates
# A gate whose gated net drives only macro clock pins is a port gate of an SRAM wrapper. It heads
# its macro pin where a buffer would, so the pin keeps the stages of every other sink.
set port_gates [dict create]
foreach gate $gates {
  set gated_net [[output_of $gate] getNet]
  set loads [lmap iterm [$gated_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set macro_loads [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
  if {[llength $loads] && [llength $macro_loads] == [llength $loads]} {
    dict set port_gates $gate 1
  }
  foreach iterm $loads {
    lappend sinks [list {*}[pin_xy $iterm] $iterm $gate]
  }
}
puts "clock tree: core_clk has [llength $sinks] sinks, [llength $gates] clock gates, [dict size $port_gates] of them port gates"

# Columns and rows
# The columns and rows divide the registers' span evenly into the taps' areas. Macro clock pins
# outside it join the nearest area.
set xs {}
set ys {}
foreach sink $sinks {
  lassign $sink x y iterm kind
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend xs $x
  lappend ys $y
}
set reg_west [tcl::mathfunc::min {*}$xs]
set reg_east [tcl::mathfunc::max {*}$xs]
set reg_south [tcl::mathfunc::min {*}$ys]
set reg_north [tcl::mathfunc::max {*}$ys]
set column_width [expr {($reg_east - $reg_west) / $columns}]
set row_height [expr {($reg_north - $reg_south) / $rows}]
set hub_y [expr {($reg_south + $reg_north) / 2}]

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink x y iterm kind
  set column [clamp [expr {int(floor(($x - $reg_west) / $column_width))}] 0 [expr {$columns - 1}]]
  set row [clamp [expr {int(floor(($y - $reg_south) / $row_height))}] 0 [expr {$rows - 1}]]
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

# Root, hubs and branches
# The root stands at the pin. The four hubs stand together just east of the first macro that the
# row of taps nearest the pin meets, so that the root drives about 0.5 mm of trunk and stays within
# the trunk's slew (in the middle of the span they left it 1.5 mm and 0.54 ns at ss). A hub drives
# a branch for each pair of columns in its half, and each branch the taps of its two columns. A
# branch stands between its two columns, unless its hub's wire to that point, with the rise to the
# branch's row, would be longer than branch_reach. It then stands where that wire and its own wire
# to its farther tap are equally long, so that the hub and branch stages share the way east.
set tap_ys {}
for {set row 0} {$row < $rows} {incr row} {
  lappend tap_ys [expr {$reg_south + ($row + 0.5) * $row_height}]
}
set hub_y [lindex $tap_ys 0]
foreach tap_y $tap_ys {
  if {abs($tap_y - $pin_y) < abs($hub_y - $pin_y)} {
    set hub_y $tap_y
  }
}

set hub_x $pin_x
set nearest_west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] west south east north
  if {$west >= $pin_x && $south <= $hub_y && $hub_y <= $north && ($nearest_west eq "" || $west < $nearest_west)} {
    set nearest_west $west
    set hub_x $east
  }
}

proc branch_x {pair_taps rise} {
  set middle [expr {([tcl::mathfunc::min {*}[dict values $pair_taps]] + [tcl::mathfunc::max {*}[dict values $pair_taps]]) / 2}]
  if {abs($middle - $::hub_x) + $rise <= $::branch_reach} {
    return $middle
  }
  set far_x $::hub_x
  dict for {column tap_x} $pair_taps {
    if {abs($tap_x - $::hub_x) > abs($far_x - $::hub_x)} {
      set far_x $tap_x
    }
  }
  if {$far_x >= $::hub_x} {
    return [expr {max($::hub_x, ($::hub_x + $far_x - $rise) / 2)}]
  }
  expr {min($::hub_x, ($::hub_x + $far_x + $rise) / 2)}
}

set root [add_cell $inverter core_clk_root $pin_x $pin_y $clock_net]
set root_net [drive_net $root core_clk_root]
puts [format "clock tree: root at the pin (%.1f, %.1f), hubs at (%.1f, %.1f)" $pin_x $pin_y $hub_x $hub_y]
set tap_nets [dict create]
set tap_places [dict create]
set branch_places [dict create]
set branch_taps [dict create]
set branch_copies [dict create]
for {set row 0} {$row < $rows} {incr row} {
  set tap_y [lindex $tap_ys $row]
  set rise [expr {abs($tap_y - $hub_y)}]
  for {set half 0} {$half < 2} {incr half} {
    set hub [add_cell $inverter core_clk_hub_${half}_$row $hub_x $hub_y $root_net]
    set hub_net [drive_net $hub core_clk_hub_${half}_$row]
    for {set pair [expr {$half * $columns / 4}]} {$pair < ($half + 1) * $columns / 4} {incr pair} {
      set pair_taps {}
      foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend pair_taps $column [expr {$reg_west + ($column + 0.5 - [lindex $tap_offsets $column]) * $column_width}]
      }
      set branch_name core_clk_branch_${pair}_$row
      set branch [add_cell $branch_cell $branch_name [branch_x $pair_taps $rise] $tap_y $hub_net]
      set branch_net [drive_net $branch $branch_name]
      dict set branch_places [$branch_net getName] [list $branch_name [branch_x $pair_taps $rise] $tap_y $hub_net]
      dict set branch_taps [$branch_net getName] [dict size $pair_taps]
      dict for {column tap_x} $pair_taps {
        set tap [add_cell [lindex $tap_cells $column] core_clk_tap_${column}_$row $tap_x $tap_y $branch_net]
        dict set tap_nets [list $column $row] [drive_net $tap core_clk_tap_${column}_$row]
        dict set tap_places [list $column $row] [list [lindex $tap_cells $column] $tap_x $tap_y $branch_net]
      }
    }
  }
}

# Spacing of the long nets
# The root, hub, branch and tap nets carry the long wires of the tree, mostly on met3. They are
# routed at twice the layers' spacing, which takes off part of their coupling capacitance and with
# it part of the delay of the four most loaded stages.
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net [$block getNets] {
  if {[regexp {^core_clk_(root|hub|branch|tap)(_.*)?_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Heads, groups and leaves
# Each group of a tap's area (free registers, macro clock pins, or the registers of one clock
# gate) is cut into leaf clusters, the leaves into sets of leaves_per_group under one group
# inverter, and the groups into sets of groups_per_head under one head. The first copy of each gate
# keeps the gate's own instance and output net. A macro pin's head, a buffer or its port gate, and
# its group stand at the nearest point of the register span, and its leaf at the pin.
set gate_copies [dict create]
set head_count 0

# A tap drives at most heads_per_tap heads. The areas with many gate copies get a second tap beside
# the first on the same branch, since one inverter over all of them passed the trunk's slew.
set heads_per_tap 12
set tap_heads [dict create]
proc tap_for_head {column row} {
  set key [list $column $row]
  set count [expr {[dict exists $::tap_heads $key] ? [dict get $::tap_heads $key] : 0}]
  if {$count > 0 && $count % $::heads_per_tap == 0} {
    lassign [dict get $::tap_places $key] cell x y branch_net
    set branch_key [$branch_net getName]
    if {[dict get $::branch_taps $branch_key] >= $::taps_per_branch} {
      if {![dict exists $::branch_copies $branch_key]} {
        lassign [dict get $::branch_places $branch_key] branch_name branch_x branch_y hub_net
        set copy [add_cell $::branch_copy_cell ${branch_name}_1 $branch_x $branch_y $hub_net]
        set copy_net [drive_net $copy ${branch_name}_1]
        assign_ndr -ndr clock_trunk -net [$copy_net getName]
        dict set ::branch_copies $branch_key $copy_net
      }
      set branch_net [dict get $::branch_copies $branch_key]
    } else {
      dict incr ::branch_taps $branch_key
    }
    set name core_clk_tap_${column}_${row}_[expr {$count / $::heads_per_tap}]
    set tap [add_cell $cell $name $x $y $branch_net]
    set tap_net [drive_net $tap $name]
    assign_ndr -ndr clock_trunk -net [$tap_net getName]
    dict set ::tap_nets $key $tap_net
  }
  dict set ::tap_heads $key [incr count]
  dict get $::tap_nets $key
}

set group_count 0
set leaf_count 0
dict for {key members} $groups {
  lassign $key column row kind
  set macro_pins [expr {$kind eq "macro" || [dict exists $port_gates $kind]}]
  set span [expr {$macro_pins ? 1.0 : $leaf_span}]
  set clusters [bisect $members $leaf_sinks $span]
  set leaves [lmap cluster $clusters { list {*}[centroid $cluster] $cluster }]
  set per_group [expr {$macro_pins ? 1 : $leaves_per_group}]
  set group_sets [lmap set [bisect $leaves $per_group 1e9] { list {*}[centroid $set] $set }]
  set per_head [expr {$macro_pins ? 1 : $groups_per_head}]
  foreach head_set [bisect $group_sets $per_head 1e9] {
    lassign [centroid $head_set] x y
    if {$macro_pins} {
      set x [clamp $x $reg_west $reg_east]
      set y [clamp $y $reg_south $reg_north]
    }
    set name core_clk_head_$head_count
    set tap_net [tap_for_head $column $row]
    if {$kind in {free macro}} {
      set head [add_cell $head_buffer $name $x $y $tap_net]
      set head_net [drive_net $head $name]
    } else {
      set gate $kind
      set copies [expr {[dict exists $gate_copies $gate] ? [dict get $gate_copies $gate] : 0}]
      set clock_pin [dict get $gate_clock_pin $gate]
      if {$copies == 0} {
        set head $gate
        move_sink [$gate findITerm $clock_pin] $tap_net
        $gate setLocation [dbu $x] [dbu $y]
        set head_net [[output_of $gate] getNet]
        $head_net setSigType CLOCK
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
    incr head_count
    foreach group_set $head_set {
      lassign $group_set x y leaves
      if {$macro_pins} {
        set x [clamp $x $reg_west $reg_east]
        set y [clamp $y $reg_south $reg_north]
      }
      set group [add_cell $group_cell core_clk_group_$group_count $x $y $head_net]
      set group_net [drive_net $group core_clk_group_$group_count]
      incr group_count
      foreach leaf $leaves {
        lassign $leaf x y cluster
        set cell [expr {[llength $cluster] <= $small_leaf_sinks ? $small_leaf_cell : $leaf_cell}]
        set inverter_cell [add_cell $cell core_clk_leaf_$leaf_count $x $y $group_net]
        set leaf_net [drive_net $inverter_cell core_clk_leaf_$leaf_count]
        foreach sink $cluster {
          move_sink [lindex $sink 2] $leaf_net
        }
        incr leaf_count
      }
    }
  }
}
dict for {gate copies} $gate_copies {
  if {![dict exists $port_gates $gate]} {
    puts "clock tree: [$gate getName] in $copies copies"
  }
}
puts "clock tree: core_clk has [llength $made_cells] new cells, $head_count heads, $group_count groups, $leaf_count leaves"

# Balance
# The heads near the hubs, and the macro clock pins, get their clock earlier than those under the
# far taps, so each head and its group inverter are sized to bring their sinks near the latest.
# The tree's cells are legalized before the balance, which then times them where they stay.
global_connect
legalize_outside_keepouts

# Heads beside their groups
# A head and its group inverter are put at one point, the centre of the group's leaves. Where that
# point falls in a macro, legalization can take the two to different sides of it: in run T10's
# narrow outline one head stood 141 um from its group (the next 26 um), and its sinks, the latest
# of the clock, came 0.19 ns after the balance's estimate, against 0.03 to 0.05 ns for the other
# heads. A head further than head_reach from its group inverter is put beside it, and the cells
# are legalized again.
set head_reach 50.0
set moved_heads {}
foreach group [$block getInsts] {
  if {![regexp {^core_clk_group_[0-9]+$} [$group getName]]} continue
  set head ""
  foreach iterm [$group getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set head [$driver getInst]
        }
      }
    }
  }
  if {$head eq ""} {
    error "clock tree: no head drives [$group getName]"
  }
  lassign [$head getLocation] head_x head_y
  lassign [$group getLocation] group_x group_y
  set distance [um [expr {abs($head_x - $group_x) + abs($head_y - $group_y)}]]
  if {$distance > $head_reach} {
    $head setLocation $group_x $group_y
    lappend moved_heads [format "%s (%.1f um)" [$head getName] $distance]
  }
}
if {[llength $moved_heads]} {
  puts "clock tree: heads put beside their groups: [join $moved_heads {, }]"
  legalize_outside_keepouts
}
source $::env(FLOW_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
set target [balance_clock_heads {estimate_parasitics -placement} $head_slew $trunk_error]

# Delay cells
# A head near the hubs can't be slowed past its slowest choice. Each head still earlier than the
# target by more than delay_gap gets a delay cell beside it, ahead of its clock input, of the size
# that brings it nearest the target without passing it, or none where every size passes it. The
# heads are then balanced again with their delay cells in place.
proc output_net {inst} {
  [output_of $inst] getNet
}
set heads [find_heads]
set delays [dict create]
dict for {head result} [head_timing $heads $trunk_error] {
  if {[lindex $result 0] >= $target - $delay_gap} continue
  set inst [$block findInst $head]
  set input [clock_input $inst]
  set tap_net [$input getNet]
  lassign [$inst getLocation] x y
  set name core_clk_delay_[dict size $delays]
  set delay [add_cell [lindex $delay_cells 0] $name [um $x] [um $y] $tap_net]
  set delay_net [drive_net $delay $name]
  $input disconnect
  $input connect $delay_net
  dict set delays $head [list $name $input $tap_net]
}
# The delays are timed with each head at its first, fastest choice, so that a delay cell fits
# wherever a head and a delay together can reach the target, and the second balance then sizes
# the head to bring it nearest.
dict for {head entry} $delays {
  set inst [$block findInst $head]
  foreach family $head_families {
    if {[[$inst getMaster] getName] in $family} {
      replace_cell [get_cells $head] [lindex $family 0]
    }
  }
  replace_cell [get_cells [dict get $heads $head group]] [lindex $group_choices 0]
}
set delay_timed [dict create]
foreach cell $delay_cells {
  dict for {head entry} $delays {
    replace_cell [get_cells [lindex $entry 0]] $cell
  }
  estimate_parasitics -placement
  set timing [head_timing $heads $trunk_error]
  dict for {head entry} $delays {
    dict lappend delay_timed $head [list [lindex [dict get $timing $head] 0] $cell]
  }
}
set delay_counts [dict create]
dict for {head results} $delay_timed {
  set best ""
  foreach result $results {
    if {[lindex $result 0] <= $target && ($best eq "" || [lindex $result 0] > [lindex $best 0])} {
      set best $result
    }
  }
  lassign [dict get $delays $head] name input tap_net
  set delay [$block findInst $name]
  if {$best eq ""} {
    set delay_net [output_net $delay]
    $input disconnect
    $input connect $tap_net
    set made_cells [lsearch -all -inline -not -exact $made_cells $delay]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    dict incr delay_counts none
  } else {
    replace_cell [get_cells $name] [lindex $best 1]
    dict incr delay_counts [string map {sky130_fd_sc_hd__ {}} [lindex $best 1]]
  }
}
puts "clock tree: delay cells for [dict size $delays] early heads: [join [lmap {name count} [lsort -stride 2 -index 0 $delay_counts] { string cat $name " " $count }] {, }]"
balance_clock_heads {estimate_parasitics -placement} $head_slew $trunk_error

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
