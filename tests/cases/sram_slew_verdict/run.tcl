# Cases of the SRAM input slew verdict (scripts/sram_slew.tcl, role verdict), on tables that this
# script writes, with pending lists of the test's own
# Usage: tclsh run.tcl VERDICT_SCRIPT CASE_DIR OUT_DIR
#
# Every table holds the inputs of the eight macros of the delivered netlist, each at 0.0500 ns rise
# and 0.0450 ns fall but where a case sets it. A case runs the verdict for the first outline at a
# limit of 0.1 ns and must give exactly the FAIL and OPEN lines that it lists, keyed as below, and
# the exit status that it lists; a verdict without its closing line fails the case. Cases are read
# from CASE_DIR/cases, a command a line:
#   case NAME                        starts a case
#   list FILE                        pending list: a file of CASE_DIR, or none (/dev/null)
#   slew MODES CORNERS PIN RISE FALL sets an input; MODES and CORNERS are one name or 'all'
#   exit STATUS                      expected exit status of the verdict
#   fail KEY / open KEY              an expected FAIL or OPEN line; KEY is 'MODE CORNER CLASS PIN'
#                                    for an input, or the whole line after FAIL for a fault of the
#                                    pending list ('pending row ROW_KEY: ...', 'pending list: ...')
# The script exits 1 if any case differs from what it lists.

lassign $argv verdict case_dir out_dir
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set header "# sram_slew mode corner class pin rise_ns fall_ns constant"

# The delivered netlist's macros and their inputs but the clocks, with their classes
set macros {
  u_queue_high 8 u_queue_low 8 u_sample_bank0 9 u_sample_bank1 9
  u_work_bank0 9 u_work_bank1 9 u_work_bank2 9 u_work_bank3 9
}
set inputs {}
foreach {instance address_bits} $macros {
  set macro $instance/u_macro
  foreach port {addr0 addr1} {
    for {set bit 0} {$bit < $address_bits} {incr bit} {
      lappend inputs [list address $macro/$port\[$bit\] -]
    }
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend inputs [list mask $macro/wmask0\[$bit\] 1]
  }
  foreach port {csb0 csb1} {
    lappend inputs [list chip_select $macro/$port -]
  }
  lappend inputs [list write_enable $macro/web0 -]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend inputs [list data $macro/din0\[$bit\] -]
  }
}
set known [dict create]
foreach input $inputs {
  dict set known [lindex $input 1] [lindex $input 0]
}

proc expand {word all} {
  return [expr {$word eq "all" ? $all : [list $word]}]
}

# Reads the cases into a list of dicts
set channel [open $case_dir/cases]
set cases {}
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if {$command eq "case"} {
    lappend cases [dict create name [lindex $words 1] list none slews {} exit "" expected {}]
    continue
  }
  if {![llength $cases]} {
    error "cases:$number: '$line' comes before the first case"
  }
  set current [lindex $cases end]
  switch -- $command {
    list {
      dict set current list [lindex $words 1]
    }
    slew {
      lassign $words - mode_word corner_word pin rise fall
      if {![dict exists $known $pin] || ![string is double -strict $rise] || ![string is double -strict $fall]
          || [llength $words] != 6} {
        error "cases:$number: '$line' is not understood"
      }
      foreach mode [expand $mode_word $modes] {
        foreach corner [expand $corner_word $corners] {
          if {$mode ni $modes || $corner ni $corners} {
            error "cases:$number: unknown mode or corner in '$line'"
          }
          dict set current slews "$mode $corner $pin" [list $rise $fall]
        }
      }
    }
    exit {
      dict set current exit [lindex $words 1]
    }
    fail - open {
      dict lappend current expected "[string toupper $command] [join [lrange $words 1 end] { }]"
    }
    default {
      error "cases:$number: unknown command '$command'"
    }
  }
  lset cases end $current
}
close $channel
if {![llength $cases]} {
  error "cases: no case"
}

set misses 0
foreach current $cases {
  set name [dict get $current name]
  if {[dict get $current exit] ni {0 1}} {
    error "case $name: no expected exit status"
  }
  set dir $out_dir/$name
  file mkdir $dir
  foreach mode $modes {
    foreach corner $corners {
      set rows {}
      foreach input $inputs {
        lassign $input class pin constant
        set figure {0.0500 0.0450}
        if {[dict exists $current slews "$mode $corner $pin"]} {
          set figure [dict get $current slews "$mode $corner $pin"]
        }
        lappend rows [format "%s %s %s %s %.4f %.4f %s" $mode $corner $class $pin {*}$figure $constant]
      }
      set table [open $dir/${mode}_$corner.txt w]
      puts $table $header
      puts $table [join $rows \n]
      puts $table "end [llength $rows] pins"
      close $table
    }
  }
  set list [dict get $current list]
  set env(SRAM_SLEW_PENDING) [expr {$list eq "none" ? "/dev/null" : "$case_dir/$list"}]
  set env(SRAM_SLEW_ROLE) verdict
  set env(SRAM_SLEW_OUT) $dir
  set env(SRAM_SLEW_LIMIT) 0.1
  set env(VARIANT) base
  set status [catch {exec tclsh $verdict > $dir/verdict.log 2>@1}]
  set channel [open $dir/verdict.log]
  set log [split [string trimright [read $channel] \n] \n]
  close $channel

  set found {}
  set closed 0
  foreach line $log {
    if {[regexp {^(FAIL|OPEN) (pending (?:row \S+|list): .*)$} $line -> kind key]
        || [regexp {^(FAIL|OPEN) (\S+ \S+ \S+ \S+):} $line -> kind key]} {
      lappend found "$kind $key"
    } elseif {[regexp {^(FAIL|OPEN) } $line]} {
      lappend found "UNREAD $line"
    } elseif {[regexp {^sram_slew base: [0-9]+ failures, } $line]} {
      set closed 1
    }
  }
  set found [lsort -unique $found]
  set expected [lsort -unique [dict get $current expected]]
  set problems {}
  if {!$closed} {
    lappend problems "the verdict has no closing line"
  }
  if {$status != [dict get $current exit]} {
    lappend problems "exit status $status, expected [dict get $current exit]"
  }
  foreach line $expected {
    if {$line ni $found} {
      lappend problems "missing: $line"
    }
  }
  foreach line $found {
    if {$line ni $expected} {
      lappend problems "unexpected: $line"
    }
  }
  if {[llength $problems]} {
    incr misses
    puts "FAIL case $name"
    foreach problem $problems {
      puts "  $problem"
    }
  } else {
    puts "PASS case $name ([llength $expected] lines, exit $status)"
  }
}
puts "sram_slew_verdict: [llength $cases] cases, $misses failed"
exit [expr {$misses ? 1 : 0}]
