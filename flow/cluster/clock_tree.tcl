source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement clocked timed
load_stage 5_place
set_layout_rules

# CLOCK WIRES
# The trunk runs west and east in the spine, so its wires are estimated on M6.
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# ENGINE INSERTION DELAY
# The engine's slow view gives the late clock tree path of clk, a table over the pin's
# slew. Its early path ends at an SRAM, clocked ahead of the registers, so the table is
# moved to the registers' mean insertion that the engine's flow writes beside the view.
proc engine_insertion {lib_file clock_file} {
    set text [read [open $lib_file]]
    if {![regexp {pin\("clk"\)\s*\{(.*?)\n    pin\(} $text -> pin_text]} {
        error "$lib_file: no clk pin"
    }
    set pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $pattern $pin_text -> template values]} {
        error "$lib_file: clk has no max_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "$lib_file: no index for $template"
    }
    set late [list [split $index ,] [split $values ,]]
    if {![regexp {register_insertion_ps\s+([0-9.]+)} [read [open $clock_file]] -> registers]} {
        error "$clock_file: no register_insertion_ps"
    }
    set shift [expr {$registers - [table_value $late 0]}]
    return [list [split $index ,] [lmap value [split $values ,] { expr {$value + $shift} }]]
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set insertion_table [engine_insertion $::env(ENGINE_LIB_SLOW) $::env(ENGINE_CLOCK_SLOW)]
puts [format "engine insertion, mean of the registers, %.1f ps at 0 ps slew, %.1f ps at 40 ps" \
    [table_value $insertion_table 0] [table_value $insertion_table 40]]

# COLUMNS
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set spine [spine_box]
set middle_y [expr {([$spine yMin] + [$spine yMax]) / 2}]
set column_x {}
foreach inst [engines] {
    set box [$inst getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_x [lsort -integer -unique $column_x]
if {[llength $column_x] != 4} { error "engines stand in [llength $column_x] columns, not 4" }

proc nearest_column {x} {
    set best 0
    for {set column 1} {$column < [llength $::column_x]} {incr column} {
        if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} { set best $column }
    }
    return $best
}

proc centre_x {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# GATES BESIDE THEIR REGISTERS
# The placer leaves the tap gates near their enable logic, up to 180 um from the registers they
# clock, and their trees then come out 100 ps longer than the rest. Each gate is moved to the
# median of its registers before the tree is built; legalizing follows with the trunk.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    set x [median [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]]
    set y [median [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]]
    $inst setLocation $x $y
}

# PORT REGISTERS
# The port budgets count from the register nearest the top's mean clock arrival, with a 0-ps
# minimum, and hold takes the early arrival of one register against the late one of the other,
# with no common path credited. The registers that capture the west, east credit and reset
# inputs therefore get lines of their own, EARLY_PORT_REGISTERS ps ahead of the mean, and the
# pass-through line, whose egress drives the east port, is aimed LATE_PORT_REGISTERS ps after it.
# Both stay inside sign-off's window of 5% of the period around the mean.
set early_registers [early_port_registers]
puts "[dict size $early_registers] registers capture the west, east credit and reset ports"

# SINKS BY COLUMN
# Every sink of the port's net leaves it. Each engine goes to its own column, each clock gate to
# the column nearest the centre of its registers, and the other registers to the column nearest
# to them.
set register_sinks [lrepeat 4 {}]
set port_sinks [lrepeat 4 {}]
set engine_sinks [lrepeat 4 {}]
set gate_sinks [lrepeat 4 {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set column [nearest_column [centre_x [list $iterm]]]
        lset engine_sinks $column [concat [lindex $engine_sinks $column] [list $iterm]]
    } elseif {[string match ICG* [$master getName]]} {
        set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
        set column [nearest_column [centre_x $loads]]
        lset gate_sinks $column [concat [lindex $gate_sinks $column] [list $iterm]]
    } elseif {[dict exists $early_registers [string map {\\ {}} [$inst getName]]]} {
        set column [nearest_column [centre_x [list $iterm]]]
        lset port_sinks $column [concat [lindex $port_sinks $column] [list $iterm]]
    } else {
        set column [nearest_column [centre_x [list $iterm]]]
        lset register_sinks $column [concat [lindex $register_sinks $column] [list $iterm]]
    }
    $iterm disconnect
}
foreach column {0 1 2 3} {
    puts "column $column: [llength [lindex $register_sinks $column]] registers,\
        [llength [lindex $port_sinks $column]] port registers, [llength [lindex $gate_sinks $column]] clock gates,\
        [llength [lindex $engine_sinks $column]] engines"
    if {[llength [lindex $engine_sinks $column]] != 2} { error "column $column has no engine pair" }
}

# TRUNK
# The port's buffer drives the root at the spine's centre, and the root drives one node midway
# between the two columns on each side, which drives the column nodes. A column node feeds its
# engines' clock pins and one delay line for each branch: the column's ungated registers, whose
# tree starts at the line's end, and each clock gate. The lines clock the engines early by
# their insertion.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block "${name}_clk"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set die [$block getDieArea]
set port_x [expr {[$die xMin] + round(1.0 * $dbu)}]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set feed [clock_buffer clock_port $trunk_master $port_x $middle_y $clock_net]
set trunk [clock_buffer clock_root $trunk_master $centre_x $middle_y $feed]
set sides [list \
    [clock_buffer clock_west $trunk_master [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $middle_y $trunk] \
    [clock_buffer clock_east $trunk_master [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}] $middle_y $trunk]]

# A branch is a list of column, line buffers, the pins at the line's end, the net whose
# registers it clocks (the first gate's, where gates share the line), and its aim: the column's
# engines, or the input or output port registers' arrival about the top's mean.
set initial_delay_stages 6
set stage_count 0
set branches {}
set direct_nets {}
proc delay_line {column node sinks x y} {
    set net $node
    set line {}
    for {set stage 0} {$stage < $::initial_delay_stages} {incr stage} {
        set name clock_delay${column}_[incr ::stage_count]
        set net [clock_buffer $name $::delay_master $x $y $net]
        lappend line [$::block findInst $name]
    }
    foreach iterm $sinks { $iterm connect $net }
    return [list $line $net]
}

# Gates whose registers copy from one to the next over short wires share one line: those of P1,
# P2 and the egress, and the head and tail gates of each match station. On one branch only the
# gates and their trees lie below the branch point, where the derates cost hold that pessimism
# removal can't credit.
set shared_gate_groups {
    {{^u_pass1\.} {^u_pass2\.} {^u_egress\.}}
    {{^g_column\[\d\]\.u_match\.}}
}
proc gate_group {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    for {set index 0} {$index < [llength $::shared_gate_groups]} {incr index} {
        foreach pattern [lindex $::shared_gate_groups $index] {
            if {[regexp $pattern $name]} { return $index }
        }
    }
    return -1
}

set pass_columns {}
foreach column {0 1 2 3} {
    set x [lindex $column_x $column]
    set node [clock_buffer clock_column$column $trunk_master $x $middle_y [lindex $sides [expr {$column / 2}]]]
    foreach iterm [lindex $engine_sinks $column] { $iterm connect $node }
    lassign [delay_line $column $node [lindex $register_sinks $column] $x $middle_y] line net
    lappend direct_nets $net
    lappend branches [list $column $line {} $net engines]
    if {[llength [lindex $port_sinks $column]]} {
        lassign [delay_line $column $node [lindex $port_sinks $column] $x $middle_y] line net
        lappend direct_nets $net
        lappend branches [list $column $line {} $net inputs]
    }
    set shared {}
    foreach iterm [lindex $gate_sinks $column] {
        set group [gate_group $iterm]
        if {$group >= 0} {
            dict lappend shared $group $iterm
            continue
        }
        lassign [delay_line $column $node [list $iterm] $x $middle_y] line net
        lappend branches [list $column $line [list $iterm] [[[$iterm getInst] findITerm GCLK] getNet] engines]
    }
    dict for {group gates} $shared {
        lassign [delay_line $column $node $gates $x $middle_y] line net
        lappend branches [list $column $line $gates [[[[lindex $gates 0] getInst] findITerm GCLK] getNet] \
            [expr {$group == 0 ? "outputs" : "engines"}]]
        if {$group == 0} { lappend pass_columns $column }
    }
}
if {[llength $pass_columns] != 1} {
    error "the pass-through gates stand in columns {$pass_columns}, not in one"
}
detailed_placement

# REGISTER TREES
# Each branch gets a tree of its own: the column's ungated registers below its line, and each
# clock gate's registers below the gate.
set tree_nets [lmap net $direct_nets { $net getName }]
foreach branch $branches {
    foreach iterm [lindex $branch 2] { lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew 20 -max_slew 45
release_fences
detailed_placement

# The ungated lines now end on the roots of their trees.
set branches [lmap branch $branches {
    lassign $branch column line sinks net aim
    if {![llength $sinks]} {
        set driver [[lindex $line end] findITerm Y]
        set sinks [lsearch -all -inline -not [$net getITerms] $driver]
    }
    list $column $line $sinks $net $aim
}]

# ARRIVALS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_slew {pin} {
    return [get_property [get_pins $pin] slew_max_rise]
}

# Registers are found from a net through buffers, inverters and clock gates.
proc net_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Target arrival of each column's registers: its engines' arrival plus their insertion.
proc column_targets {} {
    set targets {}
    foreach column {0 1 2 3} {
        set engine_pins [lmap iterm [lindex $::engine_sinks $column] { format "%s/clk" [[$iterm getInst] getName] }]
        set engine_arrival [mean [lmap pin $engine_pins { pin_arrival $pin }]]
        set insertion [table_value $::insertion_table [mean [lmap pin $engine_pins { pin_slew $pin }]]]
        lappend targets [expr {$engine_arrival + $insertion}]
        puts [format "column %d: engines %.1f ps, insertion %.1f ps" $column $engine_arrival $insertion]
    }
    return $targets
}

proc branch_registers {branch} {
    lassign $branch column line sinks net
    set registers {}
    foreach iterm $sinks {
        set gate_output [[$iterm getInst] findITerm GCLK]
        if {$gate_output ne "NULL"} { lappend registers {*}[net_registers [$gate_output getNet]] }
    }
    if {![llength $registers]} { set registers [net_registers $net] }
    return $registers
}

proc branch_report {targets} {
    set arrivals {}
    set all {}
    foreach branch $::branches {
        set times [lmap pin [branch_registers $branch] { pin_arrival $pin }]
        lappend arrivals $times
        lappend all {*}$times
    }
    set top_mean [mean $all]
    set aims [dict create inputs [expr {$top_mean - $::env(EARLY_PORT_REGISTERS)}] \
        outputs [expr {$top_mean + $::env(LATE_PORT_REGISTERS)}]]
    puts [format "top registers' mean %.1f ps, input port registers aimed at %.1f ps, output port registers at %.1f ps" \
        $top_mean [dict get $aims inputs] [dict get $aims outputs]]
    set spread {}
    foreach branch $::branches times $arrivals {
        lassign $branch column line sinks net aim
        set arrival [mean $times]
        set target [expr {$aim eq "engines" ? [lindex $targets $column] : [dict get $aims $aim]}]
        set left [expr {$arrival - $target}]
        lappend spread $left
        puts [format "column %d, %-24s %4d registers, %d stages, %.1f ps, %+.1f ps from target" $column \
            [$net getName] [llength $times] [llength $line] $arrival $left]
    }
    return $spread
}

# DELAY LINES
# A stage's delay is taken from the lines, and each line then gains or loses stages until its
# registers' mean arrival trails the engines' by the insertion. Later rounds settle the change
# of load at the column nodes.
proc line_stage_delay {} {
    set delays {}
    foreach branch $::branches {
        set line [lindex $branch 1]
        if {![llength $line]} continue
        set span [expr {[pin_arrival "[[lindex $line end] getName]/Y"] - [pin_arrival "[[lindex $line 0] getName]/A"]}]
        lappend delays [expr {$span / [llength $line]}]
    }
    return [mean $delays]
}

proc add_stage {index} {
    lassign [lindex $::branches $index] column line sinks net
    set node [$::block findNet clock_column${column}_clk]
    set x [lindex $::column_x $column]
    set name clock_delay${column}_[incr ::stage_count]
    if {[llength $line]} {
        set head [lindex $line 0]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [clock_buffer $name $::delay_master $x $::middle_y $node]
    } else {
        set output [clock_buffer $name $::delay_master $x $::middle_y $node]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
    }
    lset ::branches $index 1 [linsert $line 0 [$::block findInst $name]]
}

proc remove_stage {index} {
    lassign [lindex $::branches $index] column line sinks net
    set head [lindex $line 0]
    set input [[$head findITerm A] getNet]
    set output [[$head findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$head findITerm Y]]
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    lset ::branches $index 1 [lrange $line 1 end]
}

for {set round 0} {$round < 3} {incr round} {
    set stage_delay [line_stage_delay]
    puts [format "delay line stage %.1f ps" $stage_delay]
    set changed 0
    foreach index [lsearch -all $branches *] left [branch_report [column_targets]] {
        set stages [expr {round(-$left / $stage_delay)}]
        set stages [expr {max($stages, -[llength [lindex $branches $index 1]])}]
        for {set i 0} {$i < $stages} {incr i} { add_stage $index }
        for {set i 0} {$i > $stages} {incr i -1} { remove_stage $index }
        if {$stages} { incr changed }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
set spread [branch_report [column_targets]]
set early [tcl::mathfunc::min {*}$spread]
set late [tcl::mathfunc::max {*}$spread]
puts [format "branches from target: %+.1f to %+.1f ps" $early $late]
if {max(-$early, $late) > $::env(BRANCH_WINDOW)} {
    error "a branch is more than $::env(BRANCH_WINDOW) ps from its target"
}

# TRUNK FIXED
# Later repair and legalizing leave the trunk and the delay lines where they are.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement -verbose

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/7_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/7_tree_hold.rpt

save_stage 7_tree
