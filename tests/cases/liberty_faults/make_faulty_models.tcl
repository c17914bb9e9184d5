# Damaged copies of a good set of hand-off models, for the Liberty check to find: at the typical
# corner the setup arc of host_config_tvalid is 0.2 ns later and the clock-to-output arcs of
# host_result_tvalid are gone, the slow corner is copied unchanged, and the fast corner's model is
# left out.
# Usage: tclsh make_faulty_models.tcl GOOD_FOLDER TOP FAULTY_FOLDER

lassign $argv good top faulty
file mkdir $faulty
file copy -force $good/$top.lef $faulty/$top.lef
file copy -force $good/${top}_ss_100C_1v60.lib $faulty/${top}_ss_100C_1v60.lib

set channel [open $good/${top}_tt_025C_1v80.lib]
set lines [split [read $channel] \n]
close $channel

# Timing groups of the two pins are buffered whole, so that each can be changed or dropped as one.
set targets {host_config_tvalid host_result_tvalid}
set number {(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)}
set output {}
set pin ""
set group {}
set shifted 0
set dropped 0
foreach line $lines {
  if {![llength $group]} {
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
    if {$pin ni $targets || ![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend output $line
      continue
    }
    set depth 0
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  set text [join $group \n]
  set group {}
  if {$pin eq "host_config_tvalid" && [string match "*timing_type : setup_rising;*" $text]} {
    set changed {}
    foreach part [split $text \n] {
      if {[regexp {^\s*(values\()?"} $part]} {
        set part [subst -nobackslashes -novariables [regsub -all $number $part {[format %.5f [expr {\1 + 0.2}]]}]]
      }
      lappend changed $part
    }
    lappend output {*}$changed
    incr shifted
  } elseif {$pin eq "host_result_tvalid" && [string match "*timing_type : rising_edge;*" $text]} {
    incr dropped
  } else {
    lappend output {*}[split $text \n]
  }
}
if {$shifted != 1 || $dropped < 1} {
  puts stderr "make_faulty_models: shifted $shifted setup groups and dropped $dropped output groups"
  exit 1
}

set channel [open $faulty/${top}_tt_025C_1v80.lib w]
puts -nonewline $channel [join $output \n]
close $channel
puts "make_faulty_models: one setup arc shifted, $dropped clock-to-output groups dropped, no fast model"
