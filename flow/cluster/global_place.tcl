source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed
load_stage 3_scan_stitch
set_layout_rules

# PINS
place_spine_pins

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
release_fences
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_global_place
