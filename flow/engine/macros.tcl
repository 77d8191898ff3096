source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# SRAMS BY NAME
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
  $inst getName
}]
proc sram_named {srams pattern} {
  set found [lsearch -all -inline -glob $srams $pattern]
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
set range_even [sram_named $srams *u_range_even*]
set range_odd [sram_named $srams *u_range_odd*]
set pointer [sram_named $srams *u_ptr*]
proc sram_width {name} {
  expr {double([[[$::block findInst $name] getMaster] getWidth]) / $::dbu}
}

# SOUTH ROW
# The SRAM pins all lie on the left edge, on M4. The even bank is mirrored to face
# east across the compare channel to the odd bank. The pointer table sits at the
# east edge and faces the decode channel, which takes the rest of the row. A grade
# whose SRAMs leave less of the row sets its compare channel (COMPARE_CHANNEL, in um).
set compare_channel 17.0
if {[info exists ::env(COMPARE_CHANNEL)] && $::env(COMPARE_CHANNEL) ne ""} {
  set compare_channel $::env(COMPARE_CHANNEL)
}
place_macro -macro_name $range_even -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name $range_odd \
  -location [list [expr {$core_x0 + [sram_width $range_even] + $compare_channel}] $core_y0] -orientation R0
place_macro -macro_name $pointer -location [list [expr {$core_x1 - [sram_width $pointer]}] $core_y0] -orientation R0

# MACRO CHECK
# A macro must be fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach name [list $range_even $range_odd $pointer] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$box yMin] != [$core yMin]} {
    error "$name is not flush with the core's south edge"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "MACRO %s %s at %.3f %.3f" $name [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# CHANNEL CHECK
# The end caps are tap cells, so every row piece beside a macro has a tap at each end
# and the taps set no width (taps.tcl holds every site to the kit's latch-up distance).
# A gap along the row is 0 or at least min_channel, so that no sliver is left that
# holds no cells: 14 um in the first grades' plan, and in a grade with narrower
# channels (MIN_CHANNEL, in um) the two 1 um halos and 2 um of rows.
set min_channel 14.0
if {[info exists ::env(MIN_CHANNEL)] && $::env(MIN_CHANNEL) ne ""} {
  set min_channel $::env(MIN_CHANNEL)
}
set min_channel [expr {round($min_channel * $dbu)}]
set edges [list [$core xMin]]
foreach box [lsort -integer -index 1 $boxes] {
  lappend edges [lindex $box 1] [lindex $box 3]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  set gap [expr {$right - $left}]
  if {$gap != 0 && $gap < $min_channel} {
    error [format "a %.3f um channel between x = %.3f and %.3f um" \
             [expr {double($gap) / $dbu}] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
  puts [format "CHANNEL %.3f um at x = %.3f" [expr {double($gap) / $dbu}] [expr {double($left) / $dbu}]]
}

source $::env(FLOW_DIR)/common/save.tcl
