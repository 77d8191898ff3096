source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked
load_stage 1_floorplan

# SWAP
# Every top flop becomes SDFH of the same drive and Vt.
set scan_instances *
set scan_flop_regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$}
set scan_twin_name {SDFH\1_ASAP7_75t_\2}
set scan_plain_regexp {^(DFF|SDFL|DHL|DLL)}
set scan_enable scan_en

# The swap makes each flop anew, so the fenced flops join their station's fence again by name.
set fenced {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { dict set fenced [$inst getName] $group }
}
source $::env(FLOW_DIR)/common/scan_swap.tcl
dict for {name group} $fenced {
    $group addInst [$block findInst $name]
}

save_stage 2_scan_swap
