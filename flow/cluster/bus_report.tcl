source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed

# ROUTED DESIGN
set ::clock_tree_built 1
load_stage final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

set report [open $::env(BUS_REPORT) w]
set layers {M1 M2 M3 M4 M5 M6 M7}
set buses {chunk pass match credit reset}

proc line {args} {
    puts $::report [join $args]
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# OBJECTS BY QUERY
proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet -filter "is_sequential == true" $pattern] {
        if {![get_property $cell is_clock_gate]} { lappend found $cell }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# Scan inputs are left out, so that the chain's hops between stations do not join a bus.
proc data_pins {cells} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        if {[get_property $pin name] in {SI SE}} continue
        lappend found $pin
    }
    return $found
}

proc engine_pins {pattern {instances u_engine*}} {
    set found [get_pins -quiet $instances/$pattern]
    if {![llength $found]} {
        error "no engine pin matches $pattern"
    }
    return $found
}

proc ports {patterns} {
    set found [get_ports -quiet $patterns]
    if {![llength $found]} {
        error "no port matches $patterns"
    }
    return $found
}

# The fanout walk starts at a register's outputs, the timing paths at the register itself.
proc walk_start {objects} {
    set found {}
    foreach object $objects {
        if {[catch {get_property $object is_sequential} sequential] || !$sequential} {
            lappend found $object
            continue
        }
        foreach pin [get_pins -of_objects $object] {
            if {[get_property $pin direction] eq "output"} { lappend found $pin }
        }
    }
    return $found
}

# STATIONS
proc station {bus name pattern} {
    set cells [registers $pattern]
    set centres {}
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$centres] / [llength $cells]}]
    set centres [lsort -real $centres]
    dict lappend ::stations $bus [list $name [llength $cells] [microns $x] [microns [lindex $centres 0]] \
        [microns [lindex $centres end]] [place_name $x]]
    return $cells
}

proc place_name {x} {
    set place "west end"
    foreach {index low high} $::column_spans {
        if {$x >= $low && $x <= $high} { return "column $index" }
        if {$x > $high} { set place [expr {$index < 3 ? "channel $index/[expr {$index + 1}]" : "east end"}] }
    }
    return $place
}

# SEGMENTS
# A segment's nets carry a signal from one group of sources to one group of sinks: they hold a load
# pin that is both in the sources' fanout and in the sinks' fanin.
proc segment {bus name sources sinks} {
    set forward {}
    foreach pin [get_fanout -from [walk_start $sources] -flat] {
        dict set forward [get_full_name $pin] 1
    }
    set nets {}
    set cells {}
    foreach pin [get_fanin -to $sinks -flat] {
        if {![dict exists $forward [get_full_name $pin]]} continue
        if {[get_property $pin is_port]} {
            set port [get_ports [get_full_name $pin]]
            if {[get_property $port direction] eq "output"} {
                dict set nets [get_full_name [get_nets -of_objects $port]] 1
            }
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
        dict set cells [get_full_name [get_property $pin instance]] 1
    }
    if {![dict size $nets]} {
        error "$bus, $name: no net joins the sources to the sinks"
    }

    set paths [find_timing_paths -from $sources -to $sinks -path_delay max -scenes slow \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "$bus, $name: no timed path"
    }
    set path [lindex $paths 0]
    set worst [list [get_property $path slack] [get_property $path arrival] [get_property $path required] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    dict lappend ::segments $bus [list $name [dict keys $nets] [dict keys $cells] $worst]
}

# The flow's repair marks the cells that it puts in with the source TIMING, and synthesis leaves
# the source unset.
proc repeater_kind {cell} {
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getSourceType] ne "TIMING"} {
        return ""
    }
    if {[regexp {^(input|output|port_buffer)} [$inst getName]]} { return port }
    if {[regexp {^hold} [$inst getName]]} { return hold }
    return repair
}

proc wire_by_layer {nets} {
    set lengths [dict create]
    foreach layer $::layers { dict set lengths $layer 0 }
    set shape [odb::dbShape]
    foreach name $nets {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "net $name is not routed"
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $::layers} {
                error "net $name has wire on $layer"
            }
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            set length [expr {abs($width - $height)}]
            dict incr lengths $layer $length
        }
    }
    return $lengths
}

# DIE AND COLUMNS
set die [$block getDieArea]
set engine_boxes {}
set column_spans {}
set column_centres {}
foreach inst [engines] {
    set box [$inst getBBox]
    lappend engine_boxes $box
    if {[regexp {^u_engine([0-3])$} [$inst getName] -> index]} {
        lappend column_spans $index [$box xMin] [$box xMax]
        dict set column_centres $index [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
if {[dict size $column_centres] != 4} {
    error "found [dict size $column_centres] south engines, not 4"
}
set engine_box [lindex $engine_boxes 0]

line "BUS PLAN"
line "design [$block getName] from $out/final.odb, parasitics extracted, func mode, slow corner"
line "die [microns [$die dx]] x [microns [$die dy]] um"
line "engine [microns [$engine_box dx]] x [microns [$engine_box dy]] um"
line "column centres (um) [lmap index {0 1 2 3} { dict get $column_centres $index }]"

# CHUNK BUS
set ingress [station chunk ingress u_ingress.*]
set taps {}
foreach index {0 1 2 3} {
    lappend taps {*}[station chunk "tap $index" "g_column\[$index\].u_tap.*"]
}
segment chunk "west port to ingress" [ports {west_valid west_data* west_tag*}] [data_pins $ingress]
set tap_gates [get_cells g_column*.u_tap.u_clock_gate.u_icg]
segment chunk "ingress to taps" $ingress [data_pins [concat $taps $tap_gates]]
segment chunk "taps to engines" $taps [engine_pins chunk_*]

# PASS-THROUGH
station pass ingress u_ingress.*
set pass1 [station pass P1 u_pass1.*]
set pass2 [station pass P2 u_pass2.*]
set egress [station pass egress u_egress.*]
segment pass "ingress to P1" $ingress [data_pins [concat $pass1 [get_cells u_pass1.u_clock_gate.u_icg]]]
segment pass "P1 to P2" $pass1 [data_pins [concat $pass2 [get_cells u_pass2.u_clock_gate.u_icg]]]
segment pass "P2 to egress" $pass2 [data_pins [concat $egress [get_cells u_egress.u_clock_gate.u_icg]]]
segment pass "egress to east port" $egress [ports {east_valid east_data* east_tag*}]

# MATCH STREAM
set matches {}
foreach index {0 1 2 3} {
    dict set matches $index [station match "M$index" "g_column\[$index\].u_match.*"]
    dict set match_gates $index [get_cells "g_column\[$index\].u_match.u_*_gate.u_icg"]
}
set match_sinks [data_pins [concat {*}[dict values $matches] {*}[dict values $match_gates]]]
segment match "engines to stations" [engine_pins {match_valid match_data*}] $match_sinks
segment match "stations to engine readies" [concat {*}[dict values $matches] [engine_pins match_valid]] \
    [engine_pins match_ready]
foreach index {0 1 2} {
    set next [expr {$index + 1}]
    set sinks [data_pins [concat [dict get $matches $next] [dict get $match_gates $next]]]
    segment match "M$index to M$next" [dict get $matches $index] $sinks
    set sources [concat [dict get $matches $next] [engine_pins match_valid u_engine$next] \
        [engine_pins match_valid u_engine[expr {$next + 4}]]]
    set sinks [data_pins [concat [dict get $matches $index] [dict get $match_gates $index]]]
    segment match "M$next ready to M$index" $sources $sinks
}
segment match "M3 to match port" [dict get $matches 3] [ports {match_valid match_data*}]
segment match "match port ready to M3" [ports match_ready] $match_sinks

# CREDIT LANES
set collectors {}
foreach index {0 1 2 3} {
    dict set collectors $index [station credit "collector $index" "g_column\[$index\].u_credit.*"]
}
set forward_east [station credit "forward east" u_credit_forward_east.*]
set forward_middle [station credit "forward middle" u_credit_forward_middle.*]
set forward_west [station credit "forward west" u_credit_forward_west.*]
segment credit "engines to collectors" [engine_pins {credit_valid credit_context*}] \
    [data_pins [concat {*}[dict values $collectors]]]
segment credit "collectors to engine readies" \
    [concat {*}[dict values $collectors] [engine_pins credit_valid]] [engine_pins credit_ready]
foreach index {1 2 3} {
    set previous [expr {$index - 1}]
    segment credit "collector $index to collector $previous" [dict get $collectors $index] \
        [data_pins [dict get $collectors $previous]]
}
segment credit "collector 0 to forward west" [dict get $collectors 0] [data_pins $forward_west]
segment credit "east port to forward east" [ports east_credit*] [data_pins $forward_east]
segment credit "forward east to forward middle" $forward_east [data_pins $forward_middle]
segment credit "forward middle to forward west" $forward_middle [data_pins $forward_west]
segment credit "forward west to west port" $forward_west [ports west_credit*]

# RESET
set reset_ingress [station reset R0 u_reset_ingress.*]
set column_resets {}
foreach index {0 1 2 3} {
    lappend column_resets {*}[station reset "R1 column $index" "g_column\[$index\].u_reset.*"]
}
set top_sinks [data_pins [concat [all_registers -cells] [get_cells -filter "is_clock_gate == true" *]]]
set engine_inputs [engine_pins {chunk_* match_ready credit_ready rst_n}]
segment reset "reset port to R0" [ports rst_n] [data_pins $reset_ingress]
segment reset "R0 to column registers and west end" $reset_ingress [concat $top_sinks $engine_inputs]
segment reset "column registers to stations and engines" $column_resets [concat $top_sinks $engine_inputs]

# FEEDTHROUGHS
# A top wire below M7 inside an engine, deeper than the engine's pins reach, or an engine arc that
# does not start at a clock pin would carry a signal across the engine.
set pin_depth 0
set master [[lindex [engines] 0] getMaster]
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
            set depth [expr {min([$box yMax], [$master getHeight] - [$box yMin], [$box xMax],
                [$master getWidth] - [$box xMin])}]
            set pin_depth [expr {max($pin_depth, $depth)}]
        }
    }
}
set margin [expr {$pin_depth + [[[$::block getTech] findLayer M5] getWidth]}]
set crossing_nets {}
set pin_nets {}
set over_engines 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        foreach box $engine_boxes {
            if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] ||
                [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
            dict set pin_nets [$net getName] 1
            if {[$shape xMax] <= [$box xMin] + $margin || [$shape xMin] >= [$box xMax] - $margin ||
                [$shape yMax] <= [$box yMin] + $margin || [$shape yMin] >= [$box yMax] - $margin} continue
            if {$layer eq "M7"} {
                set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
                set over_engines [expr {$over_engines + $length}]
            } else {
                dict set crossing_nets [$net getName] $layer
            }
        }
    }
}
# Wires that end on the engines' pins show that the search sees the engines at all.
if {![dict size $pin_nets]} {
    error "no top wire reaches an engine"
}
set engine_cell [lindex [get_lib_cells */dfa_engine] 0]
set arcs [get_timing_edges -of_objects $engine_cell]
if {![llength $arcs]} {
    error "the engine's timing view has no arcs"
}
set through_arcs {}
foreach arc $arcs {
    if {![regexp {^dfa_engine (\S+) -> (\S+)$} [get_property $arc full_name] -> from to]} {
        error "engine arc [get_property $arc full_name] not understood"
    }
    if {[get_property [get_lib_pins [get_full_name $engine_cell]/$from] is_clock]} {
        incr clock_arcs
    } else {
        lappend through_arcs "$from -> $to"
    }
}
if {![info exists clock_arcs]} {
    error "no engine arc starts at a clock pin"
}

# REPORT
line ""
line "STATIONS"
line "x is the mean of the registers' centres, with their least and greatest x."
line [format "%-8s %-16s %9s %9s %9s %9s  %s" bus station registers "x (um)" "from" "to" place]
foreach bus $buses {
    foreach entry [dict get $stations $bus] {
        line [format "%-8s %-16s %9d %9s %9s %9s  %s" $bus {*}$entry]
    }
}

line ""
line "SEGMENTS"
line [format "%-8s %-42s %5s %6s %6s %6s %8s" bus segment nets port repair hold "slack ps"]
foreach bus $buses {
    dict set bus_nets $bus {}
    dict set bus_cells $bus {}
    set worst {}
    foreach entry [dict get $segments $bus] {
        lassign $entry name nets cells path
        set counts {port 0 repair 0 hold 0}
        foreach cell $cells {
            set kind [repeater_kind [get_cells $cell]]
            if {$kind ne ""} { dict incr counts $kind }
            dict set bus_cells $bus $cell 1
        }
        foreach net $nets { dict set bus_nets $bus $net 1 }
        line [format "%-8s %-42s %5d %6d %6d %6d %8.1f" $bus $name [llength $nets] \
            {*}[dict values $counts] [lindex $path 0]]
        if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} {
            set worst [linsert $path 3 $name]
        }
    }
    dict set worst_paths $bus $worst
}

# A net or repeater of the spine serves the chunk bus and the pass-through alike, and the reset
# reaches into the stations' input logic, so each bus counts its own in full and the last row
# counts every one once.
dict set bus_nets all {}
dict set bus_cells all {}
foreach bus $buses {
    dict set bus_nets all [dict merge [dict get $bus_nets all] [dict get $bus_nets $bus]]
    dict set bus_cells all [dict merge [dict get $bus_cells all] [dict get $bus_cells $bus]]
}

line ""
line "REPEATERS BY BUS"
line [format "%-8s %6s %6s %6s %6s %7s" bus port repair hold total shared]
foreach bus [concat $buses all] {
    set counts {port 0 repair 0 hold 0}
    set shared 0
    foreach cell [dict keys [dict get $bus_cells $bus]] {
        set kind [repeater_kind [get_cells $cell]]
        if {$kind eq ""} continue
        dict incr counts $kind
        foreach other $buses {
            if {$bus ne "all" && $other ne $bus && [dict exists $bus_cells $other $cell]} {
                incr shared
                break
            }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    line [format "%-8s %6d %6d %6d %6d %7d" $bus {*}[dict values $counts] $total $shared]
}

line ""
line "WIRE BY LAYER (um)"
line [format "%-8s %6s %7s %s %9s" bus nets shared [join [lmap layer $layers { format %8s $layer }]] total]
foreach bus [concat $buses all] {
    set nets [dict keys [dict get $bus_nets $bus]]
    set shared 0
    foreach net $nets {
        foreach other $buses {
            if {$bus ne "all" && $other ne $bus && [dict exists $bus_nets $other $net]} {
                incr shared
                break
            }
        }
    }
    set lengths [wire_by_layer $nets]
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    if {$total == 0} {
        error "$bus: its nets carry no routed wire"
    }
    line [format "%-8s %6d %7d %s %9s" $bus [llength $nets] $shared \
        [join [lmap layer $layers { format %8s [microns [dict get $lengths $layer]] }]] [microns $total]]
}

line ""
line "WIRE BY SEGMENT (um)"
line [format "%-8s %-42s %s %9s" bus segment [join [lmap layer $layers { format %8s $layer }]] total]
foreach bus $buses {
    foreach entry [dict get $segments $bus] {
        lassign $entry name nets
        set lengths [wire_by_layer $nets]
        line [format "%-8s %-42s %s %9s" $bus $name \
            [join [lmap layer $layers { format %8s [microns [dict get $lengths $layer]] }]] \
            [microns [tcl::mathop::+ {*}[dict values $lengths]]]]
    }
}

line ""
line "WORST SETUP PATH BY BUS (ps)"
foreach bus $buses {
    lassign [dict get $worst_paths $bus] slack arrival required name start end
    line [format "%-8s slack %6.1f, arrival %6.1f, required %6.1f, %s" $bus $slack $arrival $required $name]
    line "         $start -> $end"
}

line ""
line "FEEDTHROUGHS"
line "engine pin depth [microns $pin_depth] um, margin [microns $margin] um"
line "top nets that reach an engine's pins: [dict size $pin_nets]"
line "top nets below M7 inside an engine, beyond the margin: [dict size $crossing_nets]"
dict for {net layer} $crossing_nets {
    line "  $net $layer"
}
line "top M7 signal wire over engines: [microns $over_engines] um"
line "engine arcs from a pin other than the clock: [llength $through_arcs] of [llength $arcs]"
foreach arc $through_arcs {
    line "  $arc"
}
close $report

note_spare_clock_checks [ord::get_db_block]
