# SPARE PLAN
# One group holds the logic of a small change beside a station or unit: a register of
# four bits with its next-state logic, an enable, a compare and a clock gate. The kit
# has no two-input multiplexer, so AO22 with an inverter on the select stands in.
set spare_group_cells {
  flop       SDFHx1_ASAP7_75t_R  4
  clock_gate ICGx1_ASAP7_75t_R   1
  nand2      NAND2x1_ASAP7_75t_R 4
  nor2       NOR2x1_ASAP7_75t_R  4
  aoi21      AOI21x1_ASAP7_75t_R 2
  oai21      OAI21x1_ASAP7_75t_R 2
  ao22       AO22x1_ASAP7_75t_R  2
  xor2       XOR2x1_ASAP7_75t_R  2
  xnor2      XNOR2x1_ASAP7_75t_R 2
  inv        INVx1_ASAP7_75t_R   4
  buf        BUFx2_ASAP7_75t_R   2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties 3

# Manhattan wire from a group's centre that an X1 spare drives at the slow corner
# without a repeater (doc/plan.rst, Spare cells).
set spare_reach_um 45.0

# GROUP CENTRES
# The area is cut into a grid of tiles, each no more than twice the reach in width
# plus height, so that every point of a tile lies within reach of its centre. A centre
# that falls on a macro moves to the nearest free row site of its tile.
proc spare_centres {block area reach_um} {
  set dbu [$block getDefUnits]
  set reach [expr {round($reach_um * $dbu)}]
  set width [expr {[$area xMax] - [$area xMin]}]
  set height [expr {[$area yMax] - [$area yMin]}]
  set rows [expr {int(ceil(double($height) / $reach))}]
  set tile_height [expr {double($height) / $rows}]
  set columns [expr {int(ceil(double($width) / (2 * $reach - $tile_height)))}]
  set tile_width [expr {double($width) / $columns}]

  set blocked {}
  set halo [expr {round(2.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[$area xMin] + $column * $tile_width}]
      set y0 [expr {[$area yMin] + $row * $tile_height}]
      set x [expr {round($x0 + $tile_width / 2)}]
      set y [expr {round($y0 + $tile_height / 2)}]
      set best ""
      set step [expr {round(0.5 * $dbu)}]
      for {set py [expr {round($y0)}]} {$py <= $y0 + $tile_height} {incr py $step} {
        for {set px [expr {round($x0)}]} {$px <= $x0 + $tile_width} {incr px $step} {
          set free 1
          foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} { set free 0; break }
          }
          if {!$free} continue
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
        }
      }
      if {$best eq ""} continue
      lappend centres [lrange $best 1 2]
    }
  }
  return $centres
}

# INSERTION
# Cells go in rows of about 8 um around the centre; the stage's detailed placement
# legalizes them. Inputs are tied low through the group's tie cells, never to a rail,
# and outputs stay open. Combinational spares and ties are dont_touch. The flip-flops
# are not, because the tree builder stops on a dont_touch flop; with the clock pin
# tied they join no tree, and no chain, since the chains are stitched before.
proc insert_spares {block area} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set group 0
  foreach centre [spare_centres $block $area $::spare_reach_um] {
    lassign $centre cx cy
    set ties {}
    for {set index 0} {$index < $::spare_ties} {incr index} {
      set name spare_g${group}_tie_$index
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] $name]
      # The net is named apart from its tie cell: SPEF's name map would join the two.
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
      }
      lappend ties $tie $net
    }

    set cells {}
    foreach {kind master count} $::spare_group_cells {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} { error "no spare cell $master" }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block $cell spare_g${group}_${kind}_$index]
      }
    }

    set pin 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [lindex $ties [expr {2 * ($pin % $::spare_ties) + 1}]]
        incr pin
      }
    }
    foreach {tie net} $ties {
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
    }
    foreach inst $cells {
      if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }

    set x0 [expr {$cx - round(4.0 * $dbu)}]
    set x $x0
    set y $cy
    foreach inst [concat [lmap {tie net} $ties {set tie}] $cells] {
      $inst setLocation $x [expr {$y - $y % $row_height}]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {$x > $x0 + round(8.0 * $dbu)} {
        set x $x0
        incr y $row_height
      }
    }
    puts [format "SPARES group %d at (%.2f, %.2f) um: %d cells, %d ties" $group \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $cells] $::spare_ties]
    incr group
  }
  if {$group == 0} { error "no spare group placed" }
}

# Once legalized, the spares stay where they are for every later step.
proc lock_spares {block} {
  set locked 0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    incr locked
  }
  puts "SPARES $locked cells locked"
}

# Every register but the spares must have a clock. The spares' clock pins stay tied
# until an ECO connects them, so the timer's own check of unclocked registers can't
# serve; the callers run its other checks without it.
proc check_clocked_registers {} {
  set clocked {}
  foreach cell [all_registers -clock [all_clocks]] {
    dict set clocked [get_full_name $cell] 1
  }
  set missing {}
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[string match spare_g* $name] || [dict exists $clocked $name]} continue
    lappend missing $name
  }
  if {[llength $missing]} {
    error "[llength $missing] registers have no clock, first [lindex $missing 0]"
  }
  return [llength [dict keys $clocked]]
}

# Every flip-flop but the spares is reached from the clock port through buffers,
# inverters and clock gates. A structural check, so that it holds at stages without
# parasitics, where the timer can't search.
proc unclocked_flops {block} {
  set clock_net [[$block findBTerm clk] getNet]
  set reached [dict create [$clock_net getName] 1]
  set frontier [list $clock_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set out_net [$output getNet]
          if {$out_net eq "NULL" || [dict exists $reached [$out_net getName]]} continue
          dict set reached [$out_net getName] 1
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![dict exists $reached [$net getName]]} { lappend missing [$inst getName] }
  }
  return $missing
}

# At each stage's end, once spare flip-flops are placed.
proc note_spare_clock_checks {block} {
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_g*_flop_* [$inst getName]]} { incr spare_flops }
  }
  if {$spare_flops == 0} return
  set missing [unclocked_flops $block]
  set state [expr {[llength $missing] ? "fail" : "pass"}]
  stage_note clocked $state "flip-flops off the clock tree other than $spare_flops spares: [llength $missing] [lrange $missing 0 2]"
  if {[info exists ::stage_check_names] && "timed" in $::stage_check_names} {
    check_clocked_registers
    set state [expr {[check_setup -unconstrained_endpoints -loops] ? "pass" : "fail"}]
    stage_note timed $state "every endpoint is constrained, every register but the spares clocked"
  }
}
