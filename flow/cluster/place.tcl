source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked timed
load_stage 4_global_place
set_layout_rules

# SPARE CELLS
# The groups stand along the spine, whose middle rows the fences leave free.
insert_spares $block [spine_box]
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Repair also builds the buffer tree of scan_en, which reaches every top flop.
buffer_ports -inputs -outputs
repair_design
release_fences
detailed_placement
lock_spares $block

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
release_fences
detailed_placement
check_placement -verbose

# CHECKS
check_engines
check_constraints
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 64} { error "scan_en drives $enable_loads pins directly: no buffer tree" }

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/5_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage 5_place
