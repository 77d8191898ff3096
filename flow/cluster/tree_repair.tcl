source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked timed limits

# CONSTRAINTS ON THE TREE
# The port budgets are read again with the tree in place, so that they count from the
# registers' mean arrival.
set ::clock_tree_built 1
load_stage 7_tree
set_layout_rules
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# SHIFT PATHS
# scan_en is left free during repair, so that the chains' flop-to-flop paths get hold repair
# along with the functional ones. Both modes hold the enable constant, so its own paths are
# not timed.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# REPAIR
# Setup binds at the slow corner and hold at the fast one.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -through [get_pins -hierarchical */SI] -digits 1 > $out/8_repair_shift_hold.rpt

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]

# CHECKS
check_placement -verbose
check_engines
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/8_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/8_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_repair_electrical.rpt

save_stage 8_repair
