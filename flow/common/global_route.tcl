# FIRST ROUTE
global_route -congestion_report_file $route_reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
if {[llength $route_hold_cells]} {
  unset_dont_use $route_hold_cells
}
repair_timing -hold -hold_margin $route_hold_margin
if {[llength $route_hold_cells]} {
  set_dont_use $route_hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $route_reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# Without rules in the technology there is nothing to check, and the log says so.
# A kit without a diode cell can only reroute, so a violation there stops the stage.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_rules
  }
}
if {!$antenna_rules} {
  puts "ANTENNA the technology has no antenna rules"
} else {
  set antenna_count [check_antennas -report_file $route_reports/global_route_antennas.rpt]
  puts "ANTENNA $antenna_count violations after global routing"
  if {$antenna_count && $antenna_diode eq ""} {
    error "$antenna_count antenna violations and no diode cell"
  } elseif {$antenna_count} {
    repair_antennas $antenna_diode -ratio_margin 30
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  }
}
