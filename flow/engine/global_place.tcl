source $::env(FLOW_DIR)/common/open.tcl
# The scan inputs stay open until the chains are stitched.
stage_checks clocked

# FIRST PLACEMENT
# This placement only orders the scan chains; the placement stage starts from it.
global_placement -timing_driven -density 0.65

source $::env(FLOW_DIR)/common/save.tcl
