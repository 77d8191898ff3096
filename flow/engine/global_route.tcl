source $::env(FLOW_DIR)/common/open.tcl
stage_checks placement power_grid clocked timed limits
set reports $::env(RESULTS)/reports
file mkdir $reports

# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

# SHIFT PATHS
# As after the tree, scan_en is free during repair so that shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ROUTE
set route_reports $reports
set route_setup_margin 15
set route_hold_margin 10
set route_hold_cells {}
# The kit has neither antenna rules nor a diode cell.
set antenna_diode {}
source $::env(FLOW_DIR)/common/global_route.tcl
report_worst_slack -min -digits 1

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]

# ROUTE GATE
# Global routing stops on overflow by itself. Detailed routing also waits for setup
# within 2% of the period and for hold, which later stages cannot mend cheaply.
set period [get_property [get_clocks clk] period]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -0.02 * $period || $hold_slack < 0} {
  error [format "not ready for detailed routing: setup %.1f, hold %.1f" $setup_slack $hold_slack]
}

# CHECKS
check_placement -verbose
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

source $::env(FLOW_DIR)/common/save.tcl
