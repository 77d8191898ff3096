# PICTURE OF THE MATCH SEQUENCE ECO
# The routed cluster after the ECO, around the top's spare group 5: the group's cells
# and the nets that the ECO script created (eco_*) are highlighted; routing layers are
# hidden so that the new wires stand out. Run in the viewer's GUI session, offscreen.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match spare_g5_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
if {[llength $xs] == 0} {
    puts "Error: no cell of spare group 5 in $::env(ECO_DEF)"
    exit 1
}
set eco_nets [llength [lsearch -all -glob [lmap net [$block getNets] {$net getName}] eco_*]]
if {$eco_nets == 0} {
    puts "Error: no eco_* net in $::env(ECO_DEF)"
    exit 1
}

# From 12 um west of the group to the die's east edge, where the match port's pins are.
set die [$block getDieArea]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 12}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 12}] [expr {[$die xMax] / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 12}]]
puts "PICTURE area $area, [expr {[llength $xs] / 2}] group cells, $eco_nets eco nets"

select -type Net -name eco_* -highlight 0
select -type Inst -name spare_g5_* -highlight 1
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.035 {*}$hidden $::env(PICTURE)
exit
