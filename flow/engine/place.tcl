source $::env(FLOW_DIR)/common/open.tcl
stage_checks placement power_grid clocked timed
set reports $::env(RESULTS)/reports
file mkdir $reports

# PLACEMENT
# The chains changed the scan wiring, so placement starts again from the first one.
global_placement -timing_driven -incremental -density 0.65

# SPARE CELLS
insert_spares $block [$block getCoreArea]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
lock_spares $block
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# CHECKS
check_placement -verbose
check_clocked_registers
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic"
}
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "SCAN scan_en port net drives $scan_enable_loads pins"

source $::env(FLOW_DIR)/common/save.tcl

# ROUTING ESTIMATE
# A global route of a throwaway copy gives the overflow; the saved stage has no guides.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
