# Contents of the block's abstract against its routed layout

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel [open $::env(ABSTRACT_LEF)]
set lef [split [read $channel] \n]
close $channel

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
    lappend supplies [$net getName]
  }
}

# The abstract must give the outline, every signal pin with the layer and shape that the layout
# gives it, the supply pins on met5 alone, and met1 to met4 blocked over the whole outline.
set faults 0
proc fault {item text key} {
  puts "FAIL $item: $text \[$key\]"
  incr ::faults
}
if {[llength $supplies] != 2} {
  fault supplies "expected one power and one ground net with pins, found [lsort $supplies]" abstract_supply
}

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pins [dict create]
set uses [dict create]
set obstructions [dict create]
set size ""
set pin ""
set section ""
set layer ""
foreach line $lef {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> x y]} {
    set size [list $x $y]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set section pin
    dict set pins $pin {}
  } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set section ""
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set uses $pin $use
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "obstruction"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}

if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  fault outline "SIZE is '$size', the die $width by $height" abstract_outline
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {![dict exists $pins $name]} {
    fault $name "no pin" abstract_pin
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
      }]]
      set matched 0
      foreach written [dict get $pins $name] {
        if {[lindex $written 0] eq [lindex $shape 0] && [tcl::mathfunc::max {*}[lmap a [lrange $written 1 end] b [lrange $shape 1 end] {
            expr {abs($a - $b)}
          }]] < 0.001} {
          set matched 1
        }
      }
      if {!$matched} {
        fault $name "no shape $shape" abstract_pin
      }
    }
  }
}

foreach net $supplies {
  set shapes [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne "met5"} {
    fault $net "shapes on '$layers', not on met5 alone" abstract_supply
  }
  set expected [expr {[[$block findNet $net] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  if {![dict exists $uses $net] || [dict get $uses $net] ne $expected} {
    fault $net "not marked USE $expected" abstract_supply
  }
}

foreach layer {met1 met2 met3 met4} {
  set whole 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= 0.001 && $y0 <= 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    fault $layer "not blocked over the whole outline" abstract_obstruction
  }
}
if {[dict exists $obstructions met5]} {
  fault met5 "blocked, which hides the supply pins" abstract_obstruction
}

if {$faults} {
  puts "check_abstract: FAIL, $faults faults"
  exit 1
}
puts "check_abstract: PASS, $width x $height um, $signal_pins signal pins, supplies [join $supplies { and }] on met5,\
  met1 to met4 blocked"
