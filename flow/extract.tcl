# Parasitics of a routed stage at each corner, extracted as sign-off extracts them

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(STAGE)

# The DEF is read with the flow's LEFs, and the cuts take the kit's resistances.
read_layout_views
read_def $out/$stage.def
set_cut_resistance $::env(KIT_TECH_LEF)

define_process_corner -ext_model_index 0 X
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
dict for {corner rc} $rc_rules {
  extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/${stage}_$corner.spef
  puts "extract: $stage $corner from the kit's $rc rules"
}
