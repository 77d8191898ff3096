source $::env(FLOW_DIR)/common/open.tcl
stage_checks placement power_grid clocked routed route_violations

# FILL
# Filler cells alone, of both thresholds; decaps placed after routing can crowd the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
source $::env(FLOW_DIR)/common/fill.tcl
check_placement -verbose
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

source $::env(FLOW_DIR)/common/save.tcl
