# Parasitics of a routed layout at each corner, for the clock tree report

source $::env(FLOW_DIR)/setup.tcl
set parasitics $::env(CLOCK_OUT)/parasitics
file mkdir $parasitics

# The wires are extracted as the hand-off extracts them: from the DEF with the flow's LEFs, the
# kit's cut resistances and its maximum, nominal and minimum rules for the three corners.
read_layout_views
read_def $::env(CLOCK_DEF)
set_cut_resistance $::env(KIT_TECH_LEF)

define_process_corner -ext_model_index 0 X
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
dict for {corner rc} $rc_rules {
  extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
  write_spef $parasitics/$corner.spef
  puts "clock parasitics: $corner from the kit's $rc rules"
}
