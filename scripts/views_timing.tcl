# Worst slack of the delivered views at one mode and corner
# The session reads what a chip's timing run gets: the LEFs, the cell and macro Liberty files of
# the corner, the delivered netlist, the delivered SPEF of that corner and the resolved constraints
# of that mode and corner, which stand alone. It writes the worst setup and hold slack over all
# endpoints to a table that scripts/views_timing.py compares with sign-off's figures.

set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set top $::env(TOP)
set handoff $::env(HANDOFF_OUT)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
if {$mode ni $modes || $corner ni $corners} {
  error "views_timing: unknown mode $mode or corner $corner"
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
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_$corner.spef
read_sdc $handoff/${top}_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

set row [list $mode $corner]
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "views_timing: $mode $corner has no $side slack ('$slack')"
  }
  lappend row [format %.4f $slack]
}
set channel [open $::env(VIEWS_OUT)/${mode}_$corner.txt w]
puts $channel "# views_timing mode corner setup_ns hold_ns"
puts $channel [join $row " "]
close $channel
puts "views_timing: [join $row { }]"
exit 0
