# Chip-select paths of the SRAM ports against a clock gate at each macro pin's head

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl

set stage $::env(GATE_STAGE)
set gate_cell $::env(GATE_CELL)
set out $::env(GATE_OUT)
load_scenes $stage $stage slow
set scene func_slow
set block [ord::get_db_block]

# Setup of the gate's enable against its clock, from the slow Liberty
# The table's first index is the enable's slew and its second the clock's. Both edges of the enable
# are taken, and the worse is kept.
proc read_gate_setup {lib_file cell} {
  set text [read [open $lib_file]]
  set start [string first "cell (\"$cell\")" $text]
  set pin [string first {pin ("GATE")} $text $start]
  set setup [string first {timing_type : "setup_rising"} $text $pin]
  set block [string range $text $pin $setup]
  set tables {}
  foreach edge {fall rise} {
    set at [string last "${edge}_constraint" $block]
    regexp {index_1\("([^"]*)"\).*?index_2\("([^"]*)"\).*?values\(([^;]*)\);} [string range $block $at end] -> first second values
    set rows [regexp -all -inline {"[^"]*"} $values]
    set grid [lmap row $rows { split [string trim $row {"}] , }]
    lappend tables [list [split $first ,] [split $second ,] $grid]
  }
  return $tables
}

proc interpolate {axis value} {
  for {set i 0} {$i < [llength $axis] - 2} {incr i} {
    if {$value < [lindex $axis [expr {$i + 1}]]} break
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  list $i [expr {($value - $low) / ($high - $low)}]
}

proc table_value {table enable_slew clock_slew} {
  lassign $table first second grid
  lassign [interpolate $first $enable_slew] i u
  lassign [interpolate $second $clock_slew] j v
  set corner {}
  foreach di {0 1} {
    foreach dj {0 1} {
      lappend corner [string trim [lindex $grid [expr {$i + $di}] [expr {$j + $dj}]]]
    }
  }
  lassign $corner a b c d
  expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}
}

set gate_tables [read_gate_setup $::env(STD_LIB) $gate_cell]

proc pin_slew {pin scene} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Driver of the net on an input pin, as the instance's input pin
proc stage_above {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "POWER" &&
          [[$input getNet] getSigType] ne "GROUND"} {
        return $input
      }
    }
  }
  error "gate budget: no driver above [$iterm getName]"
}

# Setup check of a path's endpoint, from the path's report
proc library_setup {pin scene} {
  with_output_to_variable text [list report_checks -to $pin -scenes $scene -path_delay max -digits 4]
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]} {
    error "gate budget: no library setup time in the report of $pin"
  }
  expr {abs($setup)}
}

set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set select [$inst findITerm csb$port]
    set clock [$inst findITerm clk$port]
    set select_pin [get_pins [$select getName]]
    set clock_pin [get_pins [$clock getName]]
    set path [lindex [find_timing_paths -to $select_pin -scenes $scene -path_delay max] 0]
    if {$path eq ""} {
      error "gate budget: no timed path to [$select getName]"
    }
    set slack [get_property $path slack]
    set setup [library_setup $select_pin $scene]
    set select_slew [pin_slew $select_pin $scene]

    # leaf, group, head
    set leaf [stage_above $clock]
    set group [stage_above $leaf]
    set head [stage_above $group]
    set head_pin [get_pins [$head getName]]
    set macro_arrival [clock_latency_at $clock_pin core_clk $scene]
    set head_arrival [clock_latency_at $head_pin core_clk $scene]
    set head_slew [pin_slew $head_pin $scene]
    set gate_setup [tcl::mathfunc::max {*}[lmap table $gate_tables { table_value $table $select_slew $head_slew }]]
    set earlier [expr {$macro_arrival - $head_arrival}]
    set gate_slack [expr {$slack - $earlier - ($gate_setup - $setup)}]
    lappend rows [format "%-22s %s %8.3f %7.3f %7.3f %7.3f %7.3f %8.3f  %s %s %s" [$inst getName] $port $slack $setup \
      $earlier $gate_setup $head_slew $gate_slack [[[$head getInst] getMaster] getName] \
      [[[$group getInst] getMaster] getName] [[[$leaf getInst] getMaster] getName]]
    puts "gate budget: [lindex $rows end]"
  }
}

set file [open $out w]
puts $file "# Chip-select setup at ss_100C_1v60 and the same path ending at a $gate_cell at the head, stage $stage"
puts $file "# macro port slack setup earlier gate_setup head_slew gate_slack head group leaf (ns)"
puts $file [join $rows \n]
close $file
