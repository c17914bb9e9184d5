# Rows of the pending list, as the clock report and the floorplan check read them
#
# signoff/pending holds one row a line: a key, then its reason. Rows whose key has a colon are the
# sign-off's own; the others are the project's. A project row keyed CHECK_ITEM_VARIANT (such as
# clock_insertion_bound_base) lists a miss of one item of one check in one outline, and its reason
# opens with the figure up to which the item is open:
#   up to: FIGURE UNIT;
# A failing item is reported OPEN only when a row lists it, the item has a figure in that unit, and
# that figure, rounded to as many decimals as the row gives, equals the row's. It fails when its
# figure is over the row's (the miss has grown), when it is under it (the row no longer states the
# miss as measured), when the item has no figure that a row could bound, and when the row cannot be
# read. A listed item that passes fails too, in the check that lists its stale rows.
# Plain Tcl, so that the verdict's cases run in tclsh as well (make pending-verdict).

# The project's rows of a pending list, as a dict of key and reason. A list that cannot be read is
# an error, not an empty list.
proc pending_rows {file} {
  if {![file readable $file]} {
    error "pending list $file cannot be read"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set rows [dict create]
  foreach line $lines {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key eq "" || [string match #* $key] || [string match *:* $key]} continue
    dict set rows $key [string trim [string range $line [string length $key] end]]
  }
  return $rows
}

# Verdict of one item: its status (PASS, OPEN or FAIL) and its line. ok says whether the item meets
# its limit, text describes it, and measured is the item's figure and unit ({2.809 ns}), or empty
# for an item that has none. A FAIL line ends on the row's key in brackets, so that fault tests can
# collect the keys that failed.
proc pending_verdict {rows key ok text {measured {}}} {
  if {$ok} {
    return [list PASS "PASS $text"]
  }
  if {![dict exists $rows $key]} {
    return [list FAIL "FAIL $text \[$key\]"]
  }
  set reason [dict get $rows $key]
  if {![regexp {^up to: ([0-9]+(?:\.[0-9]+)?) ([^ ;]+);} $reason -> figure unit]} {
    return [list FAIL "FAIL $text; its pending row does not open with 'up to: FIGURE UNIT;' \[$key\]"]
  }
  if {![llength $measured]} {
    return [list FAIL "FAIL $text; this item has no figure, so no pending row can open it \[$key\]"]
  }
  lassign $measured value value_unit
  if {$value_unit ne $unit} {
    return [list FAIL "FAIL $text; its pending row lists $figure $unit, and the item is measured in $value_unit \[$key\]"]
  }
  set point [string first . $figure]
  set digits [expr {$point < 0 ? 0 : [string length $figure] - $point - 1}]
  set shown [format %.${digits}f $value]
  if {double($shown) > double($figure)} {
    return [list FAIL "FAIL $text; $shown $unit is over the $figure $unit that its pending row lists \[$key\]"]
  }
  if {double($shown) < double($figure)} {
    return [list FAIL "FAIL $text; its pending row lists up to $figure $unit where the item measures $shown $unit: list that figure \[$key\]"]
  }
  return [list OPEN "OPEN $text \[$key: $reason\]"]
}
