# Balance of the core_clk tree's heads
# Every register and macro clock pin of core_clk hangs from a leaf inverter, a group inverter and a
# head, which is a clock gate or a buffer. Each head and its group inverter can take one of a few
# cells of their kind. The latest arrival under each head is timed with every choice, and each head
# then takes the slowest choice that is not later than the latest head's fastest one and keeps the
# group inverter's input, and for a macro pin the leaf's input too, within the given slew. The
# caller gives the command that brings the parasitics up to date.

set head_families {
  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}
  {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set group_choices {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set macro_group_choices {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}

# A port gate heads one macro clock pin and has three sizes where a buffer has seven. Most of a gate
# head's delay is the gate's own edge into the group inverter's input, so the gate's size gives the
# coarse step and the group inverter the fine one: six inverters whose inputs load the gate in steps
# of 3 to 8 fF. The group inverter also drives the wire from the register span to the leaf at the
# macro pin, so a choice must keep the leaf's input within the head slew as well.
set port_gate_group_choices {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__clkinv_4}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Heads, their group inverters and sinks, found by walking up from every sink
proc find_heads {} {
  set block [ord::get_db_block]
  set heads [dict create]
  set pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set chain [list $inst]
    for {set level 0} {$level < 3} {incr level} {
      if {$level == 0} {
        set input [$inst findITerm [get_property $pin lib_pin_name]]
      } else {
        set input [clock_input [lindex $chain end]]
      }
      if {$input eq "" || $input eq "NULL"} break
      set driver [clock_driver [$input getNet]]
      if {$driver eq ""} break
      lappend chain $driver
    }
    if {[llength $chain] != 4} {
      error "clock balance: [get_full_name $pin] is not three cells below a head"
    }
    lassign $chain - leaf group head
    set name [$head getName]
    dict set heads $name group [$group getName]
    dict lappend pins $name $pin
    if {[[$inst getMaster] isBlock]} {
      dict set heads $name macro 1
      dict set heads $name leaf [$leaf getName]
    }
  }
  dict for {name list} $pins {
    dict set heads $name pins $list
  }
  return $heads
}

# The arrival at the head's pin on its tap's net: the head's own clock input, or that of the delay
# cell ahead of it
proc trunk_arrival {inst} {
  set input [clock_input $inst]
  set driver [clock_driver [$input getNet]]
  if {$driver ne "" && [string match core_clk_delay_* [$driver getName]]} {
    set inst $driver
    set input [clock_input $driver]
  }
  get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise
}

# Each head's latest sink and the slew at its group inverter's input (and leaf's, for a macro pin).
# With a trunk error, the latest sink is judged trunk_error times the trunk's arrival later, which
# is the routed trunk's excess over the placement estimate (specification, section Clocking).
proc head_timing {heads {trunk_error 0.0}} {
  set block [ord::get_db_block]
  set timing [dict create]
  dict for {head entry} $heads {
    set latest 0.0
    foreach pin [dict get $entry pins] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$trunk_error != 0.0} {
      set latest [expr {$latest + $trunk_error * [trunk_arrival [$block findInst $head]]}]
    }
    set slew 0.0
    foreach cell [concat [dict get $entry group] [expr {[dict exists $entry leaf] ? [dict get $entry leaf] : {}}]] {
      set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
      set slew [expr {max($slew, [get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
    }
    dict set timing $head [list $latest $slew]
  }
  return $timing
}

proc balance_clock_heads {update_parasitics head_slew {trunk_error 0.0}} {
  set block [ord::get_db_block]
  set heads [find_heads]

  # Choices of each head
  set options [dict create]
  set choice_count 0
  dict for {head entry} $heads {
    set master [[[$block findInst $head] getMaster] getName]
    set family {}
    foreach candidate $::head_families {
      if {$master in $candidate} {
        set family $candidate
      }
    }
    if {![llength $family]} {
      error "clock balance: head $head is a $master, which has no choices"
    }
    set groups $::group_choices
    if {[dict exists $entry macro]} {
      set groups [expr {$family eq [lindex $::head_families 1] ? $::port_gate_group_choices : $::macro_group_choices}]
    }
    set list {}
    foreach head_cell $family {
      foreach group_cell $groups {
        lappend list [list $head_cell $group_cell]
      }
    }
    dict set options $head $list
    set choice_count [expr {max($choice_count, [llength $list])}]
  }

  # Timing of every choice
  set timed [dict create]
  for {set choice 0} {$choice < $choice_count} {incr choice} {
    dict for {head list} $options {
      lassign [lindex $list [expr {min($choice, [llength $list] - 1)}]] head_cell group_cell
      replace_cell [get_cells $head] $head_cell
      replace_cell [get_cells [dict get $heads $head group]] $group_cell
    }
    eval $update_parasitics
    dict for {head result} [head_timing $heads $trunk_error] {
      lassign $result latency slew
      set list [dict get $options $head]
      if {$choice < [llength $list] && ($choice == 0 || $slew <= $head_slew)} {
        dict lappend timed $head [list $latency [lindex $list $choice]]
      }
    }
  }

  # The slowest choice within the target
  set target 0.0
  dict for {head results} $timed {
    set target [expr {max($target, [tcl::mathfunc::min {*}[lmap result $results { lindex $result 0 }]])}]
  }
  dict for {head results} $timed {
    set best [lindex [lsort -real -index 0 $results] 0]
    foreach result $results {
      if {[lindex $result 0] <= $target && [lindex $result 0] > [lindex $best 0]} {
        set best $result
      }
    }
    lassign [lindex $best 1] head_cell group_cell
    replace_cell [get_cells $head] $head_cell
    replace_cell [get_cells [dict get $heads $head group]] $group_cell
  }
  eval $update_parasitics
  set latencies [lmap result [dict values [head_timing $heads $trunk_error]] { lindex $result 0 }]

  # Heads by cell, and each macro pin's head
  set cells [dict create]
  dict for {head result} [head_timing $heads $trunk_error] {
    set head_cell [string map {sky130_fd_sc_hd__ {}} [[[$block findInst $head] getMaster] getName]]
    dict incr cells $head_cell
    if {[dict exists $heads $head macro]} {
      set group_cell [string map {sky130_fd_sc_hd__ {}} [[[$block findInst [dict get $heads $head group]] getMaster] getName]]
      puts [format "clock balance: macro head %s %s, group %s, latest %.3f ns" $head $head_cell $group_cell [lindex $result 0]]
    }
  }
  puts "clock balance: heads by cell: [join [lmap {name count} [lsort -stride 2 -index 0 $cells] { string cat $name " " $count }] {, }]"
  puts [format "clock balance: %d heads on %.3f ns, heads' latest %.3f to %.3f ns" [dict size $heads] $target \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  return $target
}
