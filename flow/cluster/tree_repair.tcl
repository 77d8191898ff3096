source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked timed limits

# CONSTRAINTS ON THE TREE
# The port budgets are read again with the tree in place, so that they count from the
# registers' mean arrival.
set ::clock_tree_built 1
load_stage 7_tree
set_layout_rules
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# SHIFT PATHS
# scan_en is left free during repair, so that the chains' flop-to-flop paths get hold repair
# along with the functional ones. Both modes hold the enable constant, so its own paths are
# not timed.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# CHAIN ORDER
# The top's segments were stitched by location before the tree existed, so that many shift
# connections ran between different gated branches and needed hold buffers. Each segment is
# now ordered along the tree, as the engine's chain is. Segment k starts behind the buffer of
# scan_in[k] and ends at the scan input of the engine whose scan output reaches scan_out[k].
proc chain_port {net} {
    set start [$net getName]
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    error "$start reaches no scan_out port"
}

set chain_ends {}
foreach engine [engines] {
    dict set chain_ends [chain_port [[$engine findITerm scan_out] getNet]] "[$engine getName]/scan_in"
}
set scan_in_ports {}
set scan_out_ports {}
foreach chain [lsort -integer [dict keys $chain_ends]] {
    set loads [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^BUF} [[$buffer getMaster] getName]]} {
        lappend scan_in_ports "[$buffer getName]/Y"
    } else {
        lappend scan_in_ports "scan_in\[$chain\]"
    }
    lappend scan_out_ports [dict get $chain_ends $chain]
}
set scan_cell_regexp {^SDFH}
set scan_buffer_regexp {^BUF}
set scan_inverter_regexp {^INV}
set scan_clock_cell_regexp {^(BUF|INV|ICG)}
set scan_data_pin SI
set scan_output_pin QN
set scan_clock_pin CLK
set scan_clock_port clk
set scan_last_exclude {}
# A top segment ends at an engine's scan input, so its last flop must not be one that the tree
# clocks apart from the engines, and must not drive an engine in function either.
set early_registers [early_port_registers]
set scan_last_allowed {apply {{inst} {
    expr {![drives_engine $inst] && ![dict exists $::early_registers [string map {\\ {}} [$inst getName]]]}
}}}
source $::env(FLOW_DIR)/common/scan_reorder.tcl
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner and hold at the fast one.
repair_design
repair_timing -setup -setup_margin 15

# The port registers' hold against the budget reference is left to repair, since the window
# around the mean allows no earlier clock. The kit's delay cells, barred elsewhere, take one cell
# a port bit where two or three buffers would.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
release_fences
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -through [get_pins -hierarchical */SI] -digits 1 > $out/8_repair_shift_hold.rpt

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]

# CHECKS
check_placement -verbose
check_engines
set supply_check_options {}
source $::env(FLOW_DIR)/common/check_supplies.tcl

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/8_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/8_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_repair_electrical.rpt

save_stage 8_repair
