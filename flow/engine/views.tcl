source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# ABSTRACT
# The supply pins stay on M6, where the top's M7 straps land on them.
if {[info exists ::env(VIEW_LEF)]} {
  file mkdir [file dirname $::env(VIEW_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# TIMING VIEW
# One corner is loaded in this session, and the constraints leave out the input
# driving cells, which the top supplies.
if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  file mkdir [file dirname $::env(VIEW_LIB)]
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}
