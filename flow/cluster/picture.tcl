set platform $::env(PLATFORM_DIR)
set out $::env(CLUSTER_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ENGINE_LEF)
read_def $out/$::env(STAGE).def

# M8 and M9 would hide everything below them.
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$out/$::env(STAGE).png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden $picture
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    exit 0
}

# SPINE
foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] ne "spine"} continue
    set box [lindex [$region getBoundaries] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [lmap value [list [$box xMin] [expr {[$box yMin] - 5 * $dbu}] [expr {[$box xMin] + 90 * $dbu}] \
        [expr {[$box yMax] + 5 * $dbu}]] { expr {double($value) / $dbu} }]
    foreach layer {M5 M6 M7 V5 V6} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    save_image -area $area -resolution 0.03 {*}$hidden [file rootname $picture]_spine_west.png
}
