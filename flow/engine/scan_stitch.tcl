source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# ONE CHAIN
# rst_n is synchronous, so no flop is a synchronizer stage and any flop may end the chain.
set scan_instances *
set scan_cell_regexp {^SDFH}
set scan_data_pin SI
set scan_output_pin QN
set scan_in_ports {scan_in}
set scan_out_ports {scan_out}
set scan_band_height 5.4
set scan_last_exclude {}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

source $::env(FLOW_DIR)/common/save.tcl
