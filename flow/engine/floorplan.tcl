source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# CONSTRAINT COVERAGE
# Every endpoint must be timed before the outline is drawn.
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}

# AREA
# Every macro of the engine is one of the kit's SRAMs.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {![string match fakeram* [$master getName]]} {
      error "unexpected macro [$inst getName] of [$master getName]"
    }
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 3} {
  error "expected three SRAMs, found [llength $srams]"
}
set sram_widths 0
set sram_height 0
foreach inst $srams {
  set sram_widths [expr {$sram_widths + [[$inst getMaster] getWidth]}]
  set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight])}]
}
set sram_widths [expr {double($sram_widths) / $dbu}]
set sram_height [expr {double($sram_height) / $dbu}]

# OUTLINE
# The macro row sets the width: three SRAMs, the compare channel between the two
# range banks and the decode channel west of the pointer table. Each channel keeps
# 14 um of rows after the 1 um halos.
set site_width 0.054
set row_height 0.270
set macro_halo 1.0
set compare_channel 17.0
set decode_channel 16.0
set utilization 0.54
set core_margin_x [expr {20 * $site_width}]
# The south margin puts the core edge on both the row grid and the M4 track grid,
# so the SRAMs sit flush with it and their pins stay on track.
set core_margin_y [expr {8 * $row_height}]

set row_width [expr {$sram_widths + $compare_channel + $decode_channel}]
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]

# A later grade keeps the first grade's outline (DIE_WIDTH and DIE_HEIGHT, in um), so
# that it drops into the same floorplan. Its channels then share what its SRAMs leave of
# the width, and its utilization follows from its cells.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set sites [expr {($::env(DIE_WIDTH) - 2 * $core_margin_x) / $site_width}]
  if {abs($sites - round($sites)) > 1e-6} {
    error "die width $::env(DIE_WIDTH) um is not a whole number of sites within the margins"
  }
  set core_width [expr {round($sites) * $site_width}]
  if {$core_width < $sram_widths} {
    error "core width $core_width um is narrower than the SRAMs' $sram_widths um"
  }
}
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set rows [expr {($::env(DIE_HEIGHT) - 2 * $core_margin_y) / $row_height}]
  if {abs($rows - round($rows)) > 1e-6} {
    error "die height $::env(DIE_HEIGHT) um is not a whole number of rows within the margins"
  }
  set core_height [expr {round($rows) * $row_height}]
}
if {$core_height < $sram_height + 10 * $row_height} {
  error "core height $core_height leaves no rows above the SRAMs"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set start_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "OUTLINE core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect 1:%.2f" \
        $core_width $core_height $die_width $die_height $start_util [expr {$core_height / $core_width}]]

source $::env(FLOW_DIR)/common/save.tcl
