source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed
load_stage 2_scan_swap
set_layout_rules

# FIRST PLACEMENT
# A placement by wire length alone gives the flops' places for the chains, ahead of the
# timing-driven one, which needs every scan input driven.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ENGINE OF EACH CHAIN
# The RTL ties scan_in[k] to the scan input of engine k and its scan output to scan_out[k]; the
# top's segment of chain k goes between scan_in[k] and the engine.
set chains 8
set engine_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set found {}
    foreach inst [engines] {
        if {[[$inst findITerm scan_in] getNet] eq $in_net} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "scan_in\[$chain\] reaches [llength $found] engines" }
    set engine [lindex $found 0]
    if {[[$engine findITerm scan_out] getNet] ne $out_net} {
        error "scan_out\[$chain\] is not driven by [$engine getName]"
    }
    dict set engine_of $chain $engine
}

# SEGMENTS BY LOCATION
# The spine is cut into eight slices of equal flop count, west to east, and each goes to the
# chain whose engine is nearest in x (south row first). A segment runs east to west in bands
# of 5 um, up and down in turn, so that it ends near the engine's scan input at the west of its
# pin row.
set band [expr {round(5.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chains} { error "[llength $flops] scan flops for $chains chains" }
set flops [lsort -integer -index 0 $flops]
set by_engine [lsort -integer -index 1 [dict values [dict map {chain engine} $engine_of {
    list $chain [expr {[lindex [$engine getLocation] 0] * 2 + ($chain >= 4)}]
}]]]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

set slice 0
foreach entry $by_engine {
    set chain [lindex $entry 0]
    set members {}
    foreach flop [lrange $flops [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]] {
        lassign $flop x y inst
        set column [expr {$x / $band}]
        lappend members [list [expr {-$column}] [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set members [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $members]] { lindex $member 2 }]
    incr slice

    # The engine's timing model can't tell that its scan input and a data pin fed by the same flop
    # switch as one, so the segment ends on the nearest flop that reaches no engine pin.
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [drives_engine [lindex $members $last]]} { incr last -1 }
    if {$last < 0} { error "chain $chain has no flop it may end on" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # STITCH
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
            $output connect $previous
        }
    }
    set engine [dict get $engine_of $chain]
    [$engine findITerm scan_in] disconnect
    [$engine findITerm scan_in] connect $previous
    puts "scan chain $chain: [llength $members] top flops, then [$engine getName]"
}

save_stage 3_scan_stitch
