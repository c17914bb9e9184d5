# Picture of the core_clk tree, drawn from the routed layout's DEF

set out $::env(FLOW_OUT)
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $out/$stage.def

# Nets of the tree: from the core_clk port down through every cell whose output is a clock net
set block [ord::get_db_block]
# The nets of the first five levels (port, root, hubs, branches and taps) are drawn apart from
# the heads, groups and leaves below them.
set tree_nets {}
set trunk_nets {}
set tree_cells {}
set front [list [[$block findBTerm core_clk] getNet]]
set level 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$level < 5} {
      lappend trunk_nets [$net getName]
    } else {
      lappend tree_nets [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
          lappend tree_cells [$inst getName]
          lappend next $output_net
        }
      }
    }
  }
  set front $next
  incr level
}
if {[llength $tree_nets] < 100} {
  error "clock picture: only [llength $tree_nets] nets found below core_clk"
}
set ::tree_nets $tree_nets
set ::trunk_nets $trunk_nets
set ::tree_cells $tree_cells
set ::picture_file $out/${stage}_clock.png
gui::show "source $::env(FLOW_DIR)/clock_picture_views.tcl" false
