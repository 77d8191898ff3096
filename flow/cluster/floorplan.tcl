source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed power_grid

read_verilog $::env(CLUSTER_NETLIST)
link_design dfa_cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# DIE OUTLINE
# Engine corners sit on a 0.432 um grid, a common multiple of the site width and the M1, M3 and M5
# pitches, so that the engines' pins and the top's tracks line up in every copy.
set master [[lindex [engines] 0] getMaster]
set engine_width [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]
set grid 0.432
set row_height 0.270
proc snap {value step} { expr {$step * ceil($value / $step - 1e-6)} }

set margin [snap $::env(EDGE_MARGIN) $grid]
set channel [snap $::env(COLUMN_CHANNEL) $grid]
set spine_height [snap $::env(SPINE_HEIGHT) $row_height]
# The column pitch is snapped too, since the engine's width is no multiple of the grid: an
# engine half an M5 pitch off its tracks leaves the router no access to some of its pins.
set column_pitch [snap [expr {$engine_width + $channel}] $grid]
set die_width [expr {3 * $column_pitch + $engine_width + 2 * $margin}]
set spine_low [snap [expr {$::env(EDGE_MARGIN) + $engine_height}] $row_height]
set spine_high [expr {$spine_low + $spine_height}]
set die_height [snap [expr {$spine_high + $engine_height + $::env(EDGE_MARGIN)}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, %.0f um2; spine %.3f to %.3f um" $die_width $die_height \
    [expr {$die_width * $die_height}] $spine_low $spine_high]

# ENGINES
# Column j holds engine j in the south row, pins up, and engine j+4 in the north row, mirrored so
# that its pins face down. The engine number is taken from the scan input that the RTL ties to it.
foreach inst [engines] {
    set scan_net [[$inst findITerm scan_in] getNet]
    if {![regexp {^scan_in\[(\d)\]$} [$scan_net getName] -> number]} {
        error "[$inst getName]: scan_in is on [$scan_net getName], not a scan_in port"
    }
    set column [expr {$number % 4}]
    set x [expr {$margin + $column * $column_pitch}]
    if {$number < 4} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_low - $engine_height}]] \
            -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}
check_engines

# SPINE ROWS AND REGION
# Only the spine keeps rows, so all top cells, repair and tree buffers included, are placed between
# the engine rows. The region marks the spine for later steps and holds no cells: the timing-driven
# placer's buffers join no group and would find no rows outside it.
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($spine_low * $dbu) || [$box yMax] > round($spine_high * $dbu)} {
        odb::dbRow_destroy $row
    }
}
set region [odb::dbRegion_create [ord::get_db_block] spine]
odb::dbBox_create $region 0 [expr {round($spine_low * $dbu)}] [expr {round($die_width * $dbu)}] \
    [expr {round($spine_high * $dbu)}]

# STATION FENCES
# Each station's registers and clock gates are fenced at the place that its loads and the data
# flow give it. The fences leave the spine's middle rows and the rows between their bands free,
# so that the clock trunk and the port, repair, hold and tree buffers, which join no fence, find
# room beside the stations instead of being pushed far off by legalizing.
set fences [station_fence_boxes $block]
check_station_fences $block $fences
foreach fence $fences {
    lassign $fence name patterns boxes
    set members [station_members $block $patterns]
    if {![llength $members]} { error "fence $name: no instance matches $patterns" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    set box [lindex $boxes 0]
    puts [format "fence %-15s %3d instances, x %.3f to %.3f um, %d boxes" $name [llength $members] \
        [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}] [llength $boxes]]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# The clock enters on the west edge at the spine's centre.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {($spine_low + $spine_high) / 2}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary
place_spine_pins

# POWER GRID
# M1 and M2 rails and M5 and M6 straps serve the spine; the engines block M1 to M6, so those straps
# stay in the spine and channels. M7 straps cross everything and pick up the engines' M6 supply
# pins, and M8 and M9 carry power only.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the upper vias to the kit's spacing rules, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name engine -macro -cells dfa_engine -voltage_domains CORE -halo 0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen
set supply_check_options {-floorplanning}
source $::env(FLOW_DIR)/common/check_supplies.tcl
save_stage 1_floorplan
