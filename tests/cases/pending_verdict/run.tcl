# Cases of the verdict that the clock report and the floorplan check give an item against the rows
# of a pending list (scripts/pending_rows.tcl)
# Usage: tclsh run.tcl RULES_SCRIPT CASE_DIR PROJECT_LIST
#
# Each line of CASE_DIR/cases is a Tcl list of seven words:
#   NAME LIST KEY OK MEASURED STATUS LINE
# LIST is 'project' (the project's own list, PROJECT_LIST), 'none' (an empty list) or a file of
# CASE_DIR; KEY, OK and MEASURED (a figure and unit, or {} for an item with none) are given to the
# verdict with the item's text 'ITEM', and the verdict must give exactly STATUS and LINE. A case
# whose LIST is 'missing' expects the reading of a list that does not exist to be an error. The
# script exits 1 if any case differs, and also if the cases file holds no case.

lassign $argv rules case_dir project_list
source $rules

set channel [open $case_dir/cases]
set lines [split [read $channel] \n]
close $channel

set cases 0
set misses 0
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  if {[llength $line] != 7} {
    puts "MISS cases:$number: not seven words"
    incr misses
    continue
  }
  lassign $line name list key ok measured status expected
  incr cases
  if {$list eq "missing"} {
    if {[catch {pending_rows $case_dir/no_such_list} message]} {
      puts "pass $name: $message"
    } else {
      puts "MISS $name: a list that does not exist was read as [dict size $message] rows"
      incr misses
    }
    continue
  }
  switch -- $list {
    project { set file $project_list }
    none { set file /dev/null }
    default { set file $case_dir/$list }
  }
  set rows [pending_rows $file]
  lassign [pending_verdict $rows $key $ok ITEM $measured] got_status got_line
  if {$got_status ne $status || $got_line ne $expected} {
    puts "MISS $name:\n  want $status: $expected\n  got  $got_status: $got_line"
    incr misses
  } else {
    puts "pass $name: $got_line"
  }
}
if {!$cases} {
  puts "MISS no case read from $case_dir/cases"
  exit 1
}
puts "pending verdict: [expr {$cases - $misses}] of $cases cases as listed"
exit [expr {$misses ? 1 : 0}]
