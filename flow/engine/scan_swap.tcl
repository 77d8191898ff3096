source $::env(FLOW_DIR)/common/open.tcl
# The scan inputs stay open until the chains are stitched.
stage_checks clocked

# SCAN FLOPS
# DFFHQN flops become SDFH flops of the same size and threshold. SDFH has QN only,
# so the swap keeps the netlist's polarity and the chains invert.
set scan_instances *
set scan_enable scan_en
set scan_flop_regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_twin_name {SDFHx\1_ASAP7_75t_\2}
set scan_plain_regexp {^(DFF|DHL|DLL)}
source $::env(FLOW_DIR)/common/scan_swap.tcl

source $::env(FLOW_DIR)/common/save.tcl
