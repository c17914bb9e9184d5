# Timing models of the block against the flat timing of its routed layout

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set role $::env(LIBERTY_ROLE)
set check_out $::env(LIBERTY_OUT)

# A model arc may differ from the flat timing of its port by 20 ps. The model's tables are
# interpolated in slew and load, which put its arcs up to 10 ps off on both routed outlines, and
# 20 ps stays under the hold uncertainty of every clock.
set margin 0.020

proc table_file {corner side} {
  return $::check_out/${corner}_$side.txt
}

# Timing of one corner
# A session with role flat times the routed netlist on its parasitics, and one with role model
# times the model as the only cell of a shell with the block's ports. Both read the same
# constraints and write the worst setup and hold slack at every port.
if {$role in {flat model}} {
  set top $::env(TOP)
  set handoff $::env(HANDOFF_OUT)
  set corner $::env(LIBERTY_CORNER)
  if {$corner ni $corners} {
    error "check_liberty: unknown corner $corner"
  }

  # Ports of the block, from the routed netlist's own declarations
  set channel [open $handoff/$top.v]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    }
  }
  close $channel
  if {![llength $declarations]} {
    error "check_liberty: no port declarations in $handoff/$top.v"
  }

  read_lef $::env(TECH_LEF)
  if {$role eq "flat"} {
    read_lef $::env(STD_LEF)
    foreach lef $::env(SRAM_LEFS) {
      read_lef $lef
    }
    read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(SRAM_LIBS) {
      read_liberty $lib
    }
    read_verilog $handoff/$top.v
    link_design $top
    read_spef $handoff/${top}_$corner.spef
  } else {
    set shell $check_out/${corner}_shell.v
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set channel [open $shell w]
    puts $channel "module ${top}_shell ([join $names {, }]);"
    foreach declaration $declarations {
      lassign $declaration direction range name
      puts $channel "  $direction [string trim "$range $name"];"
    }
    puts $channel "  $top u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $::env(LIBERTY_MODELS)/$top.lef
    read_liberty $::env(LIBERTY_MODELS)/${top}_$corner.lib
    read_verilog $shell
    link_design ${top}_shell
  }

  # The port delays count from the clock ports here, not from the mean arrival at the registers,
  # because the model has no registers to measure. The reset bound ignores clock latency, which
  # the model holds inside its arcs, so it is taken back on both sides and the resets are compared
  # as the recovery arcs to their clocks.
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  unset_path_exceptions -setup -from [get_ports {core_rst_n cap_rst_n}]

  # Clock ports are left out, since their slack covers the paths inside the block.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set slacks {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {$slack eq "INF"} {
        lappend slacks none
      } elseif {[string is double -strict $slack]} {
        lappend slacks [format %.4f $slack]
      } else {
        error "check_liberty: port $name has $side '$slack'"
      }
    }
    lappend rows [list $name {*}$slacks]
  }
  set channel [open [table_file $corner $role] w]
  puts $channel "# check_liberty $corner $role"
  puts $channel "port setup_ns hold_ns"
  foreach row [lsort -index 0 $rows] {
    puts $channel [join $row " "]
  }
  puts $channel "# end [llength $rows] ports"
  close $channel
  puts "check_liberty: $corner $role, [llength $rows] ports"
  exit 0
}

# Verdict
# Every line of every table must be read, every corner must have both tables, and every arc on
# one side must be on the other.
if {$role ne "verdict"} {
  error "check_liberty: unknown role $role"
}
set failures 0
proc fail {corner port check text key} {
  puts "FAIL $corner $port $check: $text \[$key\]"
  incr ::failures
}

proc read_table {corner side} {
  set rows [dict create]
  set path [table_file $corner $side]
  if {![file exists $path]} {
    fail $corner - - "no $side table" liberty_corner
    return ""
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "# check_liberty $corner $side" || [lindex $lines 1] ne "port setup_ns hold_ns"} {
    fail $corner - - "$side table has no header" liberty_corner
    return ""
  }
  set ended 0
  set number {-?[0-9]+\.[0-9]+|none}
  foreach line [lrange $lines 2 end] {
    if {!$ended && [regexp "^(\\S+) ($number) ($number)\$" $line -> port setup hold]} {
      dict set rows $port [list $setup $hold]
    } elseif {!$ended && [regexp {^# end ([0-9]+) ports$} $line -> count] && $count == [dict size $rows]} {
      set ended 1
    } else {
      fail $corner - - "$side table line '$line' is not understood" liberty_unparsed
    }
  }
  if {!$ended || ![dict size $rows]} {
    fail $corner - - "$side table ends early" liberty_corner
    return ""
  }
  return $rows
}

set report [open $check_out/liberty.rpt w]
puts $report "# Worst port of each group, slack with the port delays counted from the clock ports"
puts $report [format "%-14s %-24s %-6s %9s %9s %9s" corner group check flat_ns model_ns diff_ns]
foreach corner $corners {
  set flat [read_table $corner flat]
  set model [read_table $corner model]
  if {$flat eq "" || $model eq ""} continue

  set worst [list 0.0 - -]
  set arcs 0
  set groups [dict create]
  foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
    foreach check {setup hold} index {0 1} {
      set flat_slack [expr {[dict exists $flat $port] ? [lindex [dict get $flat $port] $index] : "none"}]
      set model_slack [expr {[dict exists $model $port] ? [lindex [dict get $model $port] $index] : "none"}]
      if {$flat_slack eq "none" && $model_slack eq "none"} continue
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        set missing [expr {$model_slack eq "none" ? "model" : "flat timing"}]
        fail $corner $port $check "the $missing has no arc (flat $flat_slack, model $model_slack)" liberty_missing
        continue
      }
      incr arcs
      set difference [expr {$model_slack - $flat_slack}]
      if {abs($difference) > $margin} {
        fail $corner $port $check [format "flat slack %.4f ns, model slack %.4f ns, %+.4f ns off" \
          $flat_slack $model_slack $difference] liberty_arc
      }
      if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $port $check]
      }
      set group [regsub {\[[0-9]+\]$} $port ""]
      set key [list $group $check]
      if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 2])} {
        dict set groups $key [list $flat_slack $model_slack $difference]
      }
    }
  }
  dict for {key values} $groups {
    lassign $key group check
    lassign $values flat_slack model_slack difference
    puts $report [format "%-14s %-24s %-6s %9.4f %9.4f %+9.4f" $corner $group $check $flat_slack $model_slack \
      $difference]
  }
  lassign $worst difference port check
  puts [format "check_liberty %s: %d arcs, worst difference %+.4f ns (%s %s)" $corner $arcs $difference $port $check]
}
close $report

if {$failures} {
  puts "check_liberty: FAIL, $failures items beyond [format %.0f [expr {$margin * 1000}]] ps or unread"
  exit 1
}
puts "check_liberty: PASS, every arc within [format %.0f [expr {$margin * 1000}]] ps of the flat timing"
