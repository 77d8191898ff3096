# TOOL HOOKS
# The router's own commands behind generic steps, such as stage_checks, come from tools/.
source $::env(PNR_HOOKS)

# LIBRARIES
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(CLUSTER_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ENGINE_LEF)
# From the clock tree on, each corner in CORNERS reads LIBERTY_<CORNER> and ENGINE_LIB_<CORNER>.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set name [string toupper $corner]
        foreach lib [concat $::env(LIBERTY_$name) $::env(ENGINE_LIB_$name)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
    read_liberty $::env(ENGINE_LIB)
}

# STAGE FILES
proc load_stage {name} {
    read_db $::out/$name.odb
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    read_constraints
}

proc save_stage {name} {
    note_spare_clock_checks $::block
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

# CHECKS
# Warnings of the constraint reader stop the flow, because a name that matches nothing only warns.
proc read_constraints {} {
    tee -variable text [list read_sdc $::env(CLUSTER_SDC)]
    source $::platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Warnings that the tool hooks name as expected, such as those of the fast corner's extra
    # arcs, are let through.
    set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $text]
    if {[info exists ::expected_constraint_warnings]} {
        foreach code $::expected_constraint_warnings {
            set warnings [lsearch -all -inline -not $warnings "*$code*"]
        }
    }
    if {[llength $warnings]} {
        error "constraints: [join $warnings "; "]"
    }
}

proc check_constraints {} {
    check_clocked_registers
    tee -variable text {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        error "constraints leave paths untimed"
    }
}

proc engines {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dfa_engine"} { lappend found $inst }
    }
    if {[llength $found] != 8} { error "found [llength $found] dfa_engine instances, not 8" }
    return $found
}

# Engines must be fixed, inside the die, apart from each other and in their row's orientation.
proc check_engines {} {
    set die [[ord::get_db_block] getDieArea]
    set boxes {}
    foreach inst [engines] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM"} { error "$name is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "$name lies outside the die"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
        set north [expr {[$box yMin] > [$die yMax] / 2}]
        set expected [expr {$north ? "MX" : "R0"}]
        if {[$inst getOrient] ne $expected} { error "$name is [$inst getOrient], not $expected" }
    }
}

# True when the flop's output reaches an engine pin through logic, stopping at flops.
proc drives_engine {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            set load [$term getInst]
            set master [$load getMaster]
            if {[$master isBlock]} { return 1 }
            if {![$term isInputSignal] || [string match SDFH* [$master getName]]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return 0
}

# The registers that capture the west, east credit and reset inputs, by name. The tree clocks
# them apart from the others (EARLY_PORT_REGISTERS).
proc early_port_registers {} {
    set found {}
    foreach pin [get_fanout -from [get_ports {west_valid west_data[*] west_tag[*] east_credit[*] rst_n}] \
            -endpoints_only -flat] {
        dict set found [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
    return $found
}

# SPINE AND PINS
proc spine_box {} {
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getName] eq "spine"} { return [lindex [$region getBoundaries] 0] }
    }
    error "no spine region"
}

# West and east ports stay within the spine's height on M4 and M6. Each east_* port mirrors its
# west_* partner, at the same height on the same layer, so that neighbouring clusters join with
# straight wires; the match ports take the other places on the east edge.
proc place_spine_pins {} {
    if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
        apply_pin_plan $::env(PIN_PLAN)
        return
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spine [spine_box]
    set range [format "%.3f-%.3f" [expr {double([$spine yMin]) / $dbu}] [expr {double([$spine yMax]) / $dbu}]]
    set west [lmap port [get_ports {west_* clk rst_n cluster_id* scan_*}] { get_full_name $port }]
    set east [lmap port [get_ports {match_*}] { get_full_name $port }]
    set pairs {}
    foreach port [get_ports {west_*}] {
        set name [get_full_name $port]
        set partner [regsub {^west_} $name east_]
        if {[[ord::get_db_block] findBTerm $partner] eq "NULL"} { error "$name has no partner $partner" }
        lappend pairs $name $partner
    }
    if {[llength $pairs] != 2 * [llength [get_ports {east_*}]]} { error "some east_* port has no west partner" }
    set_io_pin_constraint -pin_names $west -region left:$range
    set_io_pin_constraint -pin_names $east -region right:$range
    set_io_pin_constraint -mirrored_pins $pairs
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks
}

# PIN PLAN
# A later grade keeps the 900 MHz grade's pins: each signal pin gets exactly the plan's layer and
# box, and is fixed there.
proc apply_pin_plan {file} {
    source $file
    set block [ord::get_db_block]
    if {$pin_plan_units != [$block getDbUnitsPerMicron]} { error "$file is in other database units" }
    set tech [[$block getDataBase] getTech]
    set planned 0
    foreach {name layer_name x1 y1 x2 y2} $pin_plan {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "the pin plan names $name, which the cluster lacks" }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "the pin plan names layer $layer_name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr planned
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { error "[$bterm getName] is not in the pin plan" }
    }
    puts "PINS $planned from the pin plan $file"
}

# STATION FENCES
# Cells that a step puts in, such as placement, tree, repair and hold buffers, join the fence of
# the cell they serve. They are taken out again before legalizing, so that each fence holds only
# its station's registers and gates, and the buffers go to the free rows beside it.
source $::env(FLOW_DIR)/cluster/stations.tcl
source $::env(FLOW_DIR)/common/spares.tcl

proc release_fences {} {
    set block [ord::get_db_block]
    set patterns {}
    foreach fence [station_fence_boxes $block] {
        dict set patterns [lindex $fence 0] [lindex $fence 1]
    }
    set released 0
    foreach group [$block getGroups] {
        if {![dict exists $patterns [$group getName]]} { error "group [$group getName] is no station fence" }
        foreach inst [$group getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            set own 0
            foreach pattern [dict get $patterns [$group getName]] {
                if {[regexp $pattern $name]} { set own 1 }
            }
            if {!$own} {
                $group removeInst $inst
                incr released
            }
        }
    }
    puts "FENCES $released inserted cells taken out of the station fences"
    return $released
}

# ROUTING AND REPAIR SETTINGS
proc set_layout_rules {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_dont_use $::env(DONT_USE)
}
