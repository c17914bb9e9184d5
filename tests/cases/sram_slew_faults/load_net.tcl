# Copy of a SPEF file in which the net into one SRAM input carries 0.5 pF to ground
# Usage: tclsh load_net.tcl GOOD_SPEF INSTANCE PIN FAULTY_SPEF
#
# Every ground capacitance of the net is multiplied by one factor, so that they add up to 0.5 pF,
# some fifty times the whole load of an address input driven from beside its macro. The net must
# have no other SRAM input, so that only that input slows.

lassign $argv good instance pin faulty
set target_pf 0.5

set input [open $good]
set output [open $faulty w]
set names [list $instance [string map {/ \\/} $instance]]
set reference ""
set block {}
set found 0

# One block of lines: the header and name map, or one net. Only the net into the pin is changed.
proc write_block {lines} {
  global output reference pin found target_pf
  if {![llength $lines]} {
    return
  }
  set connection [string map {* \\* \[ \\\[ \] \\\]} "*I $reference:$pin I"]
  if {$reference eq "" || ![llength [lsearch -all -glob $lines "$connection *"]]} {
    puts $output [join $lines \n]
    return
  }
  set macro_inputs [llength [lsearch -all -regexp $lines {^\*I \S+ I \*D sky130_sram_}]]
  if {$macro_inputs != 1} {
    error "load_net: the net into $pin has $macro_inputs SRAM inputs, not one"
  }

  # Ground capacitances are the lines of the *CAP section with a single node.
  set ground 0.0
  set section ""
  foreach line $lines {
    regexp {^\*(CONN|CAP|RES)\s*$} $line -> section
    if {$section eq "CAP" && [regexp {^(\S+) (\S+) ([0-9.eE+-]+)\s*$} $line -> index node value]} {
      set ground [expr {$ground + $value}]
    }
  }
  if {$ground <= 0} {
    error "load_net: the net into $pin has no ground capacitance to scale"
  }
  set factor [expr {$target_pf / $ground}]

  set section ""
  set changed {}
  foreach line $lines {
    regexp {^\*(CONN|CAP|RES)\s*$} $line -> section
    if {[regexp {^(\*D_NET \S+) ([0-9.eE+-]+)\s*$} $line -> head total]} {
      set line "$head [expr {$total + $target_pf - $ground}]"
    } elseif {$section eq "CAP" && [regexp {^(\S+) (\S+) ([0-9.eE+-]+)\s*$} $line -> index node value]} {
      set line "$index $node [expr {$value * $factor}]"
    }
    lappend changed $line
  }
  puts $output [join $changed \n]
  puts "load_net: [lindex $lines 0] into $pin, ground [format %.5f $ground] pF times [format %.1f $factor]"
  incr found
}

# Name map, then the nets block by block
while {[gets $input line] >= 0} {
  if {$reference eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && $name in $names} {
    set reference $index
  }
  if {[string match {\*D_NET *} $line]} {
    write_block $block
    set block {}
  }
  lappend block $line
  if {[string match {\*END*} $line]} {
    write_block $block
    set block {}
  }
}
write_block $block
close $input
close $output

if {$reference eq ""} {
  error "load_net: $instance is not in the name map of $good"
}
if {$found != 1} {
  error "load_net: found the net into $instance $pin $found times in $good, not once"
}
