source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# ABSTRACT
file mkdir $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef

# SLOW TIMING VIEW
# The constraints here leave out the input driving cells, which the top supplies.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_slow $::env(VIEWS)/$::env(DESIGN)_slow.lib
