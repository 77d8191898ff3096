# DETAILED ROUTE
detailed_route -output_drc $route_reports/detail_route_drc.rpt -verbose 1

# VIOLATIONS
# Each violation in the report begins with a "violation type:" line.
set drc_count 0
if {[file exists $route_reports/detail_route_drc.rpt]} {
  set report [open $route_reports/detail_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $report
}
puts "ROUTE $drc_count violations left by detailed routing"
if {$drc_count} {
  error "$drc_count routing violations, listed in $route_reports/detail_route_drc.rpt"
}

# ANTENNAS
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_rules
  }
}
if {!$antenna_rules} {
  puts "ANTENNA the technology has no antenna rules"
} elseif {[set antenna_count [check_antennas -report_file $route_reports/detail_route_antennas.rpt]]} {
  error "$antenna_count antenna violations after detailed routing"
}
