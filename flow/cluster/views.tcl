source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed
set corner $::env(VIEW_CORNER)

# ROUTED CLUSTER
# One corner is loaded in this session: the kit's cells and the engines' views of that
# corner, and the top's wires as extracted for the hand-off.
set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(VIEW_SPEF)
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING VIEW
write_timing_model -library_name dfa_cluster_$corner $::env(VIEW_LIB)

note_spare_clock_checks [ord::get_db_block]
