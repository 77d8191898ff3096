source $::env(FLOW_DIR)/common/open.tcl
stage_checks placement clocked timed
set reports $::env(RESULTS)/reports
file mkdir $reports

# TREE SETTINGS
set clock_wire_layer M5
set clock_held_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
set clock_held_pin clk
# The SRAMs need 50 ps of hold at every input, and their paths keep over 200 ps of
# setup to spare, so they are clocked three buffers above their leaf, ahead of the
# registers that write them.
set clock_macro_buffer BUFx12f_ASAP7_75t_R
set clock_macro_levels 3
set clock_macro_buffer_input A
set clock_macro_buffer_output Y
# A macro behind its own clock gate is fed a buffer higher, so that the gate's delay
# leaves its clock where it was.
set clock_macro_gate_levels 4
set clock_register_regexp {^(SDF|DFF)}
set clock_buffer_regexp {^(BUF|HB|INV)}
set clock_inverter_regexp {^INV}
set clock_tree_options [list -max_skew 25 -max_slew 35]

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clock_tree.tcl
detailed_placement
check_placement -verbose

# TREE REPORT
# The port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/tree_hold.rpt

source $::env(FLOW_DIR)/common/save.tcl
