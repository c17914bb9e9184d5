# Slew at the SRAM macro inputs of the delivered views, by class of input, corner and mode

set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set classes [dict create address {addr0 addr1} mask {wmask0} chip_select {csb0 csb1} write_enable {web0} \
  data {din0}]
set clock_pins {clk0 clk1}
set macro_count 8
set header "# sram_slew mode corner class pin rise_ns fall_ns constant"
set role $::env(SRAM_SLEW_ROLE)
set slew_out $::env(SRAM_SLEW_OUT)

proc table_file {mode corner} {
  return $::slew_out/${mode}_$corner.txt
}

# Measurement of one mode at one corner
# The session reads the delivered netlist, the SPEF of the corner and the resolved constraints of
# the mode at that corner, as the timing check of the views does. It writes the rise and fall slew
# of the late analysis at every macro input but the clocks, and the value of each input that is
# held at a constant (the write masks are tied high, for example).
if {$role eq "measure"} {
  set top $::env(TOP)
  set views $::env(SRAM_SLEW_VIEWS)
  set mode $::env(SRAM_SLEW_MODE)
  set corner $::env(SRAM_SLEW_CORNER)
  if {$mode ni $modes || $corner ni $corners} {
    error "sram_slew: unknown mode $mode or corner $corner"
  }

  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
  read_sdc $views/${top}_${mode}_$corner.sdc
  set_propagated_clock [all_clocks]
  foreach clock {core_clk cap_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
      error "sram_slew: ${top}_${mode}_$corner.sdc defines no $clock"
    }
  }

  set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
  if {[llength $macros] != $macro_count} {
    error "sram_slew: [llength $macros] SRAM macros in $top.v, expected $macro_count"
  }
  set scene [sta::cmd_scene]
  set rows {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set name [get_full_name $pin]
      set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
      if {$bus in $clock_pins} continue
      set class ""
      dict for {candidate buses} $classes {
        if {$bus in $buses} {
          set class $candidate
        }
      }
      if {$class eq ""} {
        error "sram_slew: input $name belongs to no class"
      }
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        error "sram_slew: input $name is not connected"
      }
      if {![sta::parasitics_annotated $pin $scene]} {
        error "sram_slew: the net of $name has no parasitics in ${top}_$corner.spef"
      }
      set slews {}
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
          error "sram_slew: no $edge slew at $name ('$slew')"
        }
        lappend slews [format %.4f $slew]
      }
      set value [sta::pin_sim_logic_value $pin]
      set constant [expr {$value in {0 1} ? $value : "-"}]
      lappend rows [join [list $mode $corner $class $name {*}$slews $constant] " "]
    }
  }

  set channel [open [table_file $mode $corner] w]
  puts $channel $header
  puts $channel [join $rows \n]
  puts $channel "end [llength $rows] pins"
  close $channel
  puts "sram_slew: $mode $corner, [llength $rows] inputs of [llength $macros] macros"
  exit 0
}

if {$role ne "verdict"} {
  error "sram_slew: unknown role $role"
}

# Verdict
# Every table must be whole and hold the same inputs, and each class must have some. Every input
# over the limit fails, in each mode and corner where it is over, unless a pending row names it and
# it is within that row's figure.
set limit $::env(SRAM_SLEW_LIMIT)
set variant $::env(VARIANT)
if {![string is double -strict $limit] || $limit <= 0} {
  error "sram_slew: limit '$limit' is not a slew"
}
set failures 0
set open_items 0
set stale 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Pending misses
# Rows of signoff/pending whose key has no colon are the project's own. A row keyed
# sram_slew_CLASS_VARIANT lists a miss of named inputs of one class in one outline, and its reason
# opens with
#   inputs: NAME FIGURE ns, NAME FIGURE ns, ...;
# where NAME is one macro input (u_queue_low/u_macro/addr0[5]) or one macro port, which names each
# of its bits (u_queue_high/u_macro/csb1, u_queue_low/u_macro/addr0), and FIGURE is the most slew
# in ns that the named input may have in any mode and corner. A named input up to its figure is
# reported OPEN. Any other input over the limit fails, and so does a named input over its figure.
# So that each row states the miss as measured, a row that cannot be read, a name that is no input
# of the row's class or is named twice, a name whose inputs are within the limit everywhere, and a
# figure above the worst that its inputs measure all fail too. Rows of the other outline are left
# to its own verdict. The fault test reads no list (SRAM_SLEW_PENDING=/dev/null), then the
# project's list.
set pending_file [expr {[info exists ::env(SRAM_SLEW_PENDING)] ? $::env(SRAM_SLEW_PENDING) : "signoff/pending"}]
if {![file readable $pending_file]} {
  error "sram_slew: no pending list $pending_file"
}
set channel [open $pending_file]
set pending_lines [split [read $channel] \n]
close $channel
# Each entry: row key, class, name, figure
set entries {}
foreach line $pending_lines {
  set key [lindex [regexp -inline {^\S+} $line] 0]
  if {$key eq "" || [string match #* $key] || [string match *:* $key]} continue
  if {![string match sram_slew_*_$variant $key]} continue
  set reason [string trim [string range $line [string length $key] end]]
  set class [string range $key [string length sram_slew_] end-[string length _$variant]]
  if {![dict exists $classes $class]} {
    fail "pending row $key: the key names no class of input ([join [dict keys $classes] {, }])"
    continue
  }
  if {![regexp {^inputs: ([^;]+);} $reason -> clause]} {
    fail "pending row $key: the reason does not open with 'inputs: NAME FIGURE ns, ...;'"
    continue
  }
  foreach item [split $clause ,] {
    set item [string trim $item]
    if {![regexp {^(\S+/[A-Za-z0-9_]+(?:\[[0-9]+\])?) ([0-9]+\.[0-9]+) ns$} $item -> name figure]} {
      fail "pending row $key: '$item' is not 'NAME FIGURE ns'"
      continue
    }
    set bus [regsub {\[[0-9]+\]$} [lindex [split $name /] end] ""]
    if {$bus ni [dict get $classes $class]} {
      fail "pending row $key: $name is no $class input"
      continue
    }
    lappend entries [list $key $class $name $figure]
  }
}

# Whether an entry's name covers an input: the input itself, or the port that it is a bit of
proc covers {name pin} {
  return [expr {$pin eq $name || [regsub {\[[0-9]+\]$} $pin ""] eq $name}]
}

# Tables
set figures [dict create]
set reference ""
foreach mode $modes {
  foreach corner $corners {
    set file [table_file $mode $corner]
    if {![file exists $file]} {
      fail "sram_slew_tables_$variant: table $mode $corner: $file is missing"
      continue
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set rows [lrange $lines 1 end-1]
    if {[lindex $lines 0] ne $header || [lindex $lines end] ne "end [llength $rows] pins"} {
      fail "sram_slew_tables_$variant: table $mode $corner: $file is not a whole sram_slew table"
      continue
    }
    set pins {}
    set bad 0
    foreach row $rows {
      set pattern {^(\S+) (\S+) (\S+) (\S+) ([0-9]+\.[0-9]+) ([0-9]+\.[0-9]+) ([01-])$}
      if {![regexp $pattern $row -> row_mode row_corner class pin rise fall constant]
          || $row_mode ne $mode || $row_corner ne $corner || ![dict exists $classes $class]} {
        fail "sram_slew_tables_$variant: table $mode $corner: line '$row' is not understood"
        set bad 1
        break
      }
      dict set figures $mode $corner $class $pin [list $rise $fall $constant]
      lappend pins "$class $pin"
    }
    if {$bad} {
      if {[dict exists $figures $mode $corner]} {
        dict unset figures $mode $corner
      }
      continue
    }
    set pins [lsort $pins]
    if {$reference eq ""} {
      set reference $pins
    } elseif {$pins ne $reference} {
      fail "sram_slew_tables_$variant: table $mode $corner: the inputs differ from those of the first table"
    }
  }
}

# Worst slew of each class at each corner and mode
set summary [list [format "%-13s %-6s %-13s %5s %5s %8s %8s %8s  %-7s %s" class mode corner pins tied rise_ns \
  fall_ns limit_ns verdict "worst input"]]
set over_lines {}
dict for {class buses} $classes {
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $figures $mode $corner]} {
        lappend summary [format "%-13s %-6s %-13s %5s %5s %8s %8s %8.3f  %-7s %s" $class $mode $corner - - - - \
          $limit FAIL "no table"]
        continue
      }
      if {![dict exists $figures $mode $corner $class]} {
        fail "sram_slew_tables_$variant: $mode $corner $class: no input of this class"
        lappend summary [format "%-13s %-6s %-13s %5d %5s %8s %8s %8.3f  %-7s %s" $class $mode $corner 0 - - - \
          $limit FAIL "no input"]
        continue
      }
      set worst {-1 - -}
      set worst_rise 0.0
      set worst_fall 0.0
      set tied 0
      set over 0
      dict for {pin figure} [dict get $figures $mode $corner $class] {
        lassign $figure rise fall constant
        if {$constant ne "-"} {
          incr tied
        }
        set worst_rise [expr {max($worst_rise, $rise)}]
        set worst_fall [expr {max($worst_fall, $fall)}]
        foreach edge {rise fall} slew [list $rise $fall] {
          if {$slew > [lindex $worst 0]} {
            set worst [list $slew $edge $pin]
          }
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $limit} {
          incr over
          set edge [expr {$rise >= $fall ? "rise" : "fall"}]
          set text [format "%s %s %s %s: %.4f ns (%s) over %.3f ns" $mode $corner $class $pin $slew $edge $limit]
          lappend over_lines [list $slew $text $class $pin]
        }
      }
      lassign $worst slew edge pin
      set count [dict size [dict get $figures $mode $corner $class]]
      lappend summary [format "%-13s %-6s %-13s %5d %5d %8.4f %8.4f %8.3f  %-7s %s (%s)" $class $mode $corner \
        $count $tied $worst_rise $worst_fall $limit [expr {$over ? "FAIL" : "PASS"}] $pin $edge]
    }
  }
}
set over_lines [lsort -real -decreasing -index 0 $over_lines]

set macros [lsort -unique [lmap entry $reference { regsub {/[^/]+$} [lindex $entry 1] "" }]]
if {[llength $macros] != $macro_count} {
  fail "sram_slew_tables_$variant: tables: inputs of [llength $macros] macros, expected $macro_count"
}

set channel [open $slew_out/sram_slew.rpt w]
puts $channel "Slew at the SRAM macro inputs of $variant in the late analysis, against $limit ns"
puts $channel "[llength $reference] inputs of [llength $macros] macros, the clocks left out"
puts $channel "Tied inputs are held at a constant, and their slew is that of the tie cell's wire."
puts $channel ""
puts $channel [join $summary \n]
if {[llength $over_lines]} {
  puts $channel ""
  puts $channel "Inputs over the limit"
  foreach line $over_lines {
    puts $channel [lindex $line 1]
  }
}
close $channel
puts [join $summary \n]

# Entries of the pending list against the tables: each name must be an input of its class, named
# by one entry only, and over the limit somewhere, and its figure must be the worst that it
# measures.
set entry_count [llength $entries]
foreach entry $entries {
  lassign $entry key class name figure
  set named {}
  foreach item $reference {
    lassign $item item_class pin
    if {$item_class eq $class && [covers $name $pin]} {
      lappend named $pin
    }
  }
  if {![llength $named]} {
    fail "pending row $key: $name is no $class input of the tables"
    incr stale
    continue
  }
  set worst 0.0
  foreach mode $modes {
    foreach corner $corners {
      foreach pin $named {
        if {[dict exists $figures $mode $corner $class $pin]} {
          lassign [dict get $figures $mode $corner $class $pin] rise fall
          set worst [expr {max($worst, $rise, $fall)}]
        }
      }
    }
  }
  if {$worst <= $limit} {
    fail "pending row $key: $name is within $limit ns everywhere (worst [format %.4f $worst] ns): take it off the row"
    incr stale
  } elseif {$figure > $worst} {
    fail "pending row $key: $name is listed up to $figure ns but measures at most [format %.4f $worst] ns: list that figure"
    incr stale
  }
}
foreach item $reference {
  lassign $item class pin
  set naming {}
  foreach entry $entries {
    if {[lindex $entry 1] eq $class && [covers [lindex $entry 2] $pin]} {
      lappend naming [lindex $entry 2]
    }
  }
  if {[llength $naming] > 1} {
    fail "pending list: $class input $pin is named [llength $naming] times ([join $naming {, }])"
  }
}

# Inputs over the limit, worst first
foreach line $over_lines {
  lassign $line slew text class pin
  set entry ""
  foreach candidate $entries {
    if {[lindex $candidate 1] eq $class && [covers [lindex $candidate 2] $pin]} {
      set entry $candidate
      break
    }
  }
  if {$entry eq ""} {
    fail "$text, named by no pending row \[sram_slew_${class}_$variant\]"
    continue
  }
  lassign $entry key - name figure
  if {$slew > $figure} {
    fail "$text and over the $figure ns that pending row $key lists for $name"
  } else {
    puts "OPEN $text \[$key: $name up to $figure ns\]"
    incr open_items
  }
}

puts "sram_slew $variant: $failures failures, $open_items open, $stale stale of $entry_count pending entries"
if {$failures} {
  exit 1
}
