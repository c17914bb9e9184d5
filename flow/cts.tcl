# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
find_zones

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Trees
# core_clk is driven from its west pin, and the macros' clk0 and clk1 pins are sinks of the same
# tree as the flops, so every read is balanced with its register. cap_clk's registers all stand in
# the corridor's capture regions, so its tree stays there. The skew bound keeps the tree builder
# from spending skew on data paths. Leaves aim at 0.15 ns at the slow corner because routing adds
# about 40% and sign-off holds clock pins to 150 ps at the typical corner. The trees get no
# non-default rules, since on sky130 those have stopped global routing during repair (heap
# underflow on a clock net). Leaf clusters are held to 100 um. Unbounded, one leaf of run L10
# took 22 result-queue flops on both sides of the south-west corner of u_queue_high, and its wire
# round the macro gave them 163 ps at the typical corner.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -max_skew 0.15 -max_slew 0.15 -apply_ndr none -sink_clustering_max_diameter 100

# Small gated clocks
# The tree builder may leave a clock of ten registers or fewer without a buffer. Each such net
# gets one, so that every sink hangs on a tree.
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set buffered 0
  foreach load $loads {
    if {[string match "sky130_fd_sc_hd__clkbuf_*" [get_property [$load instance] ref_name]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "clock gate [get_full_name $inst] drives [llength $loads] sinks without a buffer"
    insert_buffer -net [get_full_name $net] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -buffer_name [get_full_name $inst]_tree -net_name [get_full_name $net]_tree
  }
}

# Legalization
legalize_outside_keepouts
check_placement -verbose

# Timing with the tree
# The port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

report_stage_timing 4_cts
save_stage 4_cts
check_stage_gates 4_cts
