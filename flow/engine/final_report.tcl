source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed
set reports $::env(RESULTS)/reports
file mkdir $reports
set mode $::env(REPORT_MODE)

# ROUTED PARASITICS
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)

# REPORTS BY CORNER
foreach corner $::env(CORNERS) {
  puts "REPORT $mode $corner"
  report_checks -path_delay max -scenes $corner -format end -digits 1
  report_checks -path_delay min -scenes $corner -format end -digits 1
  report_clock_skew -scenes $corner -digits 1
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/final_${mode}_${corner}_hold.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
report_design_area

note_spare_clock_checks $block
