source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked timed limits

# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
load_stage 8_repair
set_layout_rules
set_wire_rc -clock -layer M6

# SHIFT PATHS
# As after the tree, scan_en is free during repair so that shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ROUTE
# Global routing stops on any overflow, so detailed routing starts only from a clean route.
set route_reports $out/reports
file mkdir $route_reports
set route_setup_margin 15
set route_hold_margin 10
# Hold repair may use the kit's delay cells, as after the tree.
set route_hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
# The kit has neither antenna rules nor a diode cell.
set antenna_diode {}
source $::env(FLOW_DIR)/common/global_route.tcl

# The repair on the routes legalized its buffers inside the fences they joined, so they are
# taken out and placed beside them.
if {[release_fences]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $route_reports/global_route_congestion.rpt
    estimate_parasitics -global_routing
}

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]

# CHECKS
check_placement -verbose
check_engines
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/9_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/9_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/9_global_route_electrical.rpt

save_stage 9_global_route
