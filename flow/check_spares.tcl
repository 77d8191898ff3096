# Read alone on a routed DEF, or sourced by the floorplan check on a placed one.
if {![info exists block]} {
  set level $::env(CHECK_LEVEL)
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set misses 0
  proc target {name ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $name  $text"
    if {!$ok} { incr ::misses }
  }
  set standalone 1
}

# SPARE CELLS
# Each group holds the plan's cells, placed, with every input on a tie cell of its own
# group and every output open. Every register of the level lies within reach of a group.
source [file dirname [info script]]/common/spares.tcl
set plan_count 0
foreach {kind master count} $spare_group_cells {
  incr plan_count $count
}
set area [expr {$level eq "engine" ? [$block getCoreArea] : [lindex [[$block findRegion spine] getBoundaries] 0]}]
set want_groups [llength [spare_centres $block $area $spare_reach_um]]
set groups {}
set faults {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind index]} continue
  set master [[$inst getMaster] getName]
  set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend faults "[$inst getName] unplaced"
  }
  dict lappend groups $group [list $kind $master $inst]
}
set centroids {}
dict for {group members} $groups {
  set counts {}
  set x 0.0
  set y 0.0
  set placed 0
  foreach member $members {
    lassign $member kind master inst
    dict incr counts "$kind $master"
    set box [$inst getBBox]
    if {$kind eq "tie"} continue
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr placed
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "[$inst getName]/[$mterm getName] drives a load"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match spare_g${group}_tie_* [[$driver getInst] getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend faults "[$inst getName]/[$mterm getName] not on a tie of its group" }
    }
  }
  set expected [list "tie $spare_tie_cell" $spare_ties]
  foreach {kind master count} $spare_group_cells {
    lappend expected "$kind $master" $count
  }
  foreach key [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
    set have [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
    if {$have != $want} { lappend faults "group $group has $have of $key, plan $want" }
  }
  if {$placed} {
    lappend centroids [list $group [expr {$x / $placed}] [expr {$y / $placed}]]
  }
}
set reach [expr {$spare_reach_um * $dbu}]
set registers 0
set beyond {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  incr registers
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centroid $centroids {
    lassign $centroid group gx gy
    set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq "" || $nearest > $reach} { lappend beyond [$inst getName] }
}
set spare_cells 0
dict for {group members} $groups {
  incr spare_cells [llength $members]
}
target spare_groups [expr {[dict size $groups] == $want_groups && ![llength $faults] && ![llength $beyond]}] \
  [format "%d groups (plan %d) of %d cells and %d ties, %d spare cells, %d of %d registers beyond %.0f um %s %s" \
    [dict size $groups] $want_groups $plan_count $spare_ties $spare_cells [llength $beyond] $registers \
    $spare_reach_um [lrange $faults 0 4] [lrange $beyond 0 2]]
foreach centroid $centroids {
  lassign $centroid group gx gy
  puts [format "SPARE group %d centred at (%.2f, %.2f) um" $group [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
}

# PLACED UTILIZATION
# The engine's cells and macros over its core, as its starting utilization; the top's cells
# over its rows. Both with and without the spares.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$level eq "engine" ? $type ni {CORE BLOCK} : $type ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area 0.0
if {$level eq "engine"} {
  set core_box [$block getCoreArea]
  set area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
} else {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
puts [format "UTILIZATION placed %.2f%%, %.2f%% without the %.1f um2 of spares (%s, %.0f um2)" \
  [expr {100.0 * $cell_area / $area}] [expr {100.0 * ($cell_area - $spare_area) / $area}] \
  $spare_area [expr {$level eq "engine" ? "core" : "rows"}] $area]

if {[info exists standalone]} {
  puts "spare targets: $misses missed"
  exit [expr {$misses ? 1 : 0}]
}
