# Timing of a functional ECO's layout on the wires as sign-off extracts them, and the verdict on what
# the change added: the slack of the changed registers at every scene, and the slew, load and fanout
# limits of the new cells. The verdict file is written only when both hold.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set to $::env(ECO_TO)
load_scenes $to $to
set block [ord::get_db_block]
file delete $out/${to}_verdict.txt

set eco_cells {}
set eco_registers {}
source $::env(ECO_PATCH)
report_scene_timing $to
report_clock_tree $to

# Paths through the new cells
set changed_pins {}
foreach entry $eco_registers {
  lappend changed_pins [get_pins [lindex $entry 0]/D]
}
set channel [open $out/${to}_changed_paths.rpt w]
foreach scene $scene_names {
  foreach delay {max min} {
    set paths [find_timing_paths -to $changed_pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $channel [format "%-11s %s %8.3f %s" $scene $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $channel
report_checks -to $changed_pins -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 \
  > $out/${to}_changed_setup.rpt
report_checks -to $changed_pins -path_delay min -scenes func_fast -digits 3 >> $out/${to}_changed_setup.rpt

# Verdict
set failures 0
set lines 0
foreach line [split [read [set channel [open $out/${to}_changed_paths.rpt]]] \n] {
  if {[llength $line] < 3} continue
  incr lines
  if {[lindex $line 2] < 0} {
    puts "eco: negative slack: $line"
    incr failures
  }
}
close $channel
if {$lines != 2 * [llength $scene_names]} {
  error "eco: $lines lines of slack in ${to}_changed_paths.rpt, where every scene should give one for setup and one for hold"
}
set new_names {}
set channel [open $out/${to}_change.rpt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    lappend new_names [lindex $line 1]
  }
}
close $channel
set channel [open $out/${to}_electrical.rpt]
set electrical [read $channel]
close $channel
foreach name $new_names {
  if {[string first $name $electrical] >= 0} {
    puts "eco: $name breaks a slew, load or fanout limit"
    incr failures
  }
}
if {$failures} {
  error "eco: $failures misses on the paths and cells that the change added"
}
set channel [open $out/${to}_verdict.txt w]
puts $channel "changed paths and [llength $new_names] new cells meet their limits on the extracted wires of $to"
close $channel
puts "eco: changed paths and new cells meet their limits"
