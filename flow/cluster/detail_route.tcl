source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked routed route_violations
load_stage 9_global_route
set_layout_rules

# ROUTE
set route_reports $out/reports
file mkdir $route_reports
source $::env(FLOW_DIR)/common/detail_route.tcl

save_stage 10_detail_route

# ROUTED TIMING
# Extraction comes after the stage is written, because it drops the router's patches.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/10_detail_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/10_detail_route_hold.rpt
