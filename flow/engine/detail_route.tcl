source $::env(FLOW_DIR)/common/open.tcl
stage_checks placement power_grid clocked routed route_violations
set reports $::env(RESULTS)/reports
file mkdir $reports

# ROUTE
set route_reports $reports
source $::env(FLOW_DIR)/common/detail_route.tcl

# The database is written before extraction, which drops the router's patches.
source $::env(FLOW_DIR)/common/save.tcl

# ROUTED TIMING
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_route_electrical.rpt
