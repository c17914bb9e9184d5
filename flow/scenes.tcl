# Both modes at the slow and fast corners, and the clock and timing reports of the stages behind the tree

set fast_lib $::env(FAST_LIB)
set scene_names {func_slow func_fast shift_slow shift_fast}

# The SRAMs have a typical view only, which serves every corner.
# With a stage name in wires, each corner is timed on the SPEF that flow/extract.tcl wrote for it
# from that stage. A session that names the typical corner alone serves the reports.
proc load_scenes {name {wires ""} {speeds {slow fast}}} {
  set corners [dict create slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80]
  set cell_libs [dict create slow $::env(STD_LIB) fast $::fast_lib typical $::env(TYPICAL_LIB)]
  read_libraries
  foreach speed $speeds {
    if {$speed ne "slow"} {
      read_liberty [dict get $cell_libs $speed]
    }
  }
  read_db $::env(FLOW_OUT)/$name.odb

  # Wires as sign-off extracts them
  set wire_options [dict create]
  foreach speed $speeds {
    dict set wire_options $speed {}
    if {$wires ne ""} {
      read_spef -name ${speed}_wires $::env(FLOW_OUT)/${wires}_[dict get $corners $speed].spef
      dict set wire_options $speed [list -spef ${speed}_wires]
    }
  }

  # The scenes come before the constraints, so that the port budgets are taken from the mean
  # clock arrival at both corners.
  foreach mode {func shift} {
    set_mode $mode
    foreach speed $speeds {
      define_scene ${mode}_$speed -mode $mode -liberty [concat [dict get $cell_libs $speed] $::env(SRAM_LIBS)] \
        {*}[dict get $wire_options $speed]
    }
  }
  set ::scene_names [concat [lmap speed $speeds {string cat func_ $speed}] [lmap speed $speeds {string cat shift_ $speed}]]

  # The port budgets follow the built tree, so both constraint files are read with the flag set.
  set ::clock_tree_built 1
  set_mode func
  read_constraints $::env(SDC_FUNC)
  set_mode shift
  read_constraints $::env(SDC_SHIFT)
  set_mode func

  set_wire_figures
  set_flow_dont_use
}

proc worst_path {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list 0.0 -]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Worst setup and hold of every scene, with the sums over all scenes
proc report_scene_timing {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  set channel [open ${prefix}_scenes.rpt w]
  puts $channel [format "%-11s %9s %9s  %s" scene setup hold "worst setup end / worst hold end"]
  foreach scene $::scene_names {
    lassign [worst_path $scene max] setup setup_end
    lassign [worst_path $scene min] hold hold_end
    puts $channel [format "%-11s %9.3f %9.3f  %s / %s" $scene $setup $hold $setup_end $hold_end]
  }
  close $channel
  report_worst_slack -max -digits 3 >> ${prefix}_scenes.rpt
  report_tns -max -digits 3 >> ${prefix}_scenes.rpt
  report_worst_slack -min -digits 3 >> ${prefix}_scenes.rpt
  report_tns -min -digits 3 >> ${prefix}_scenes.rpt
  close [open ${prefix}_paths.rpt w]
  foreach scene [lsearch -all -inline -not $::scene_names *_fast] {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
      -digits 3 >> ${prefix}_paths.rpt
  }
  foreach scene $::scene_names {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -sort_by_slack -digits 3 >> ${prefix}_paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# Latency of a rising clock edge at one pin, midway between early and late
proc clock_latency_at {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock pins of every sink on a clock: flops, latches and the macros' clock pins. Clock gates are
# part of the tree and are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend sinks $pin
  }
  return $sinks
}

# Insertion delay and spread of each tree at the slow corner, macros apart, with the worst slew
# at any pin of the trees (buffers, gates and sinks) at both corners
proc report_clock_tree {stage} {
  set prefix $::env(FLOW_OUT)/$stage
  set channel [open ${prefix}_clock.rpt w]
  puts $channel [format "%-9s %-8s %6s %9s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns spread_ns]
  foreach clock {core_clk cap_clk} {
    set latencies [dict create registers {} macros {}]
    foreach pin [clock_sinks $clock] {
      set latency [clock_latency_at $pin $clock func_slow]
      if {$latency eq ""} continue
      set master [[$::block findInst [get_full_name [$pin instance]]] getMaster]
      set kind [expr {[$master isBlock] ? "macros" : "registers"}]
      dict lappend latencies $kind $latency
    }
    set all [concat {*}[dict values $latencies]]
    dict set latencies all $all
    foreach kind {registers macros all} {
      set values [dict get $latencies $kind]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%-9s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $values] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  puts $channel ""
  # The timer gives the greatest slew over all scenes, which is the slow corner's.
  set tree_cells [get_cells -hierarchical -filter "ref_name =~ *clkbuf* || ref_name =~ *clkinv* || ref_name =~ *sdlclkp*"]
  set worst 0.0
  set worst_pin ""
  foreach pin [concat [get_pins -of_objects $tree_cells] [all_registers -clock_pins]] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  set worst_sink 0.0
  set worst_sink_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $pin
    }
  }
  foreach {label pin slew} [list "tree pin" $worst_pin $worst "sink clock pin" $worst_sink_pin $worst_sink] {
    puts $channel [format "worst slew at a %s: %.3f ns at %s" $label $slew [get_full_name $pin]]
    foreach scene {func_slow func_fast} {
      with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
      puts $channel "  $scene: [string trim $text]"
    }
  }
  close $channel
  report_clock_skew -digits 3 > ${prefix}_skew.rpt
  report_clock_skew -hold -digits 3 >> ${prefix}_skew.rpt
}
