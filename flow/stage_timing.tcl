# Timing of a routed stage on the parasitics that flow/extract.tcl wrote from its DEF
# The slow and fast corners are timed together, as sign-off times them. The typical corner gets a
# session of its own, so that its clock arrival does not enter the port budgets of the others.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set stage $::env(STAGE)

if {$::env(REPORT_SPEEDS) eq "typical"} {
  load_scenes $stage $stage typical
  report_scene_timing ${stage}_typical
} else {
  load_scenes $stage $stage
  set block [ord::get_db_block]
  report_scene_timing $stage
  report_clock_tree $stage

  # Slew and load of every net, those behind test_mode and scan_en included
  set_mode shift
  unset_case_analysis [get_ports test_mode]
  set_mode func
  unset_case_analysis [get_ports {test_mode scan_en}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical_all.rpt
}
