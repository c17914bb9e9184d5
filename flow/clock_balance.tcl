# Balance of the core_clk tree's heads
# Every register and macro clock pin of core_clk hangs from a leaf inverter, a group inverter and a
# head, which is a clock gate or a buffer. Each head and its group inverter can take one of a few
# cells of their kind. The latest arrival under each head is timed with every choice, and each head
# then takes the slowest choice that is not later than the latest head's fastest one and keeps the
# group inverter's input within the given slew. The caller gives the command that brings the
# parasitics up to date.

set head_families {
  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}
  {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set group_choices {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set macro_group_choices {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}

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
    }
  }
  dict for {name list} $pins {
    dict set heads $name pins $list
  }
  return $heads
}

proc head_timing {heads} {
  set timing [dict create]
  dict for {head entry} $heads {
    set latest 0.0
    foreach pin [dict get $entry pins] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set group_input [get_pins -of_objects [get_cells [dict get $entry group]] -filter "direction == input"]
    set slew [expr {max([get_property $group_input slew_max_rise], [get_property $group_input slew_max_fall])}]
    dict set timing $head [list $latest $slew]
  }
  return $timing
}

proc balance_clock_heads {update_parasitics head_slew} {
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
    set groups [expr {[dict exists $entry macro] ? $::macro_group_choices : $::group_choices}]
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
    dict for {head result} [head_timing $heads] {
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
  set latencies [lmap result [dict values [head_timing $heads]] { lindex $result 0 }]
  puts [format "clock balance: %d heads on %.3f ns, heads' latest %.3f to %.3f ns" [dict size $heads] $target \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
