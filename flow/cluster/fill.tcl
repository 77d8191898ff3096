source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked routed route_violations
load_stage 10_detail_route

# FILL
# Filler cells alone, of both thresholds, in every spine row; decaps placed after routing can
# crowd the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
source $::env(FLOW_DIR)/common/fill.tcl
check_placement -verbose
check_engines
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# The database and DEF are written here, before any extraction drops the router's patches.
save_stage final
