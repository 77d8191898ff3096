# CLOCK WIRES
# The platform prices clock wires at a low layer's resistance. The tree is routed
# higher up and is estimated on clock_wire_layer instead.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and clock them well
# ahead of the registers. Their clock pins are held out of the tree and hung on a
# leaf of the register tree afterwards. Where the RTL clocks a macro through a clock
# gate of its own, the gate's clock pin is held instead, and the gate is placed
# beside the macro's buffer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_held_masters} continue
  set macro_iterm [$inst findITerm $clock_held_pin]
  set iterm $macro_iterm
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$clock_held_pin has no clock net"
  }
  set gate ""
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2} {
      error "gate [[$driver getInst] getName] drives more than [$inst getName]"
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
  }
  lappend held_pins [list $iterm [$net getName] $macro_iterm $gate]
  $iterm disconnect
}

# TREE
clock_tree_synthesis {*}$clock_tree_options

# LEAVES
# A leaf net is reached from the held pin's own net through buffers alone, never
# through a gate or an odd count of inverters, and drives register clock pins.
proc clock_leaves {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_register_regexp $master]} {
      incr registers
    } elseif {[regexp $::clock_buffer_regexp $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set flip [expr {[regexp $::clock_inverter_regexp $master] ? !$inverted : $inverted}]
        lappend leaves {*}[clock_leaves [$output getNet] $flip]
      }
    }
  }
  if {$registers && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

set macro_buffers 0
foreach held $held_pins {
  lassign $held iterm net_name macro_iterm gate
  set root [$block findNet $net_name]
  set leaves [clock_leaves $root 0]
  if {![llength $leaves]} {
    error "no register leaf under $net_name for [[$iterm getInst] getName]"
  }
  set box [$macro_iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A macro's clock pin loads a leaf far more than a register's, so it gets a buffer
  # of its own, beside the pin, fed clock_macro_levels buffers above the leaf. The
  # leaf's registers keep their slew.
  set feed $best
  set levels $clock_macro_levels
  if {$gate ne ""} {
    set levels $clock_macro_gate_levels
  }
  for {set level 0} {$level < $levels} {incr level} {
    set above $feed
    foreach leaf_iterm [$feed getITerms] {
      if {![$leaf_iterm isOutputSignal]} continue
      if {![regexp {^BUF} [[[$leaf_iterm getInst] getMaster] getName]]} continue
      foreach driver_iterm [[$leaf_iterm getInst] getITerms] {
        if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
          set above [$driver_iterm getNet]
        }
      }
    }
    set feed $above
  }
  if {$gate ne ""} {
    $iterm connect $feed
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set feed [[$gate findITerm GCLK] getNet]
    $feed setSigType CLOCK
    $macro_iterm disconnect
  }
  set name "clock_macro_buffer_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm $clock_macro_buffer_input] connect $feed
  [$buffer findITerm $clock_macro_buffer_output] connect $branch
  $macro_iterm connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CLOCK %s/%s through %s from %s, the feed of leaf %s, %.1f um from the leaf's driver" \
          [[$macro_iterm getInst] getName] [[$macro_iterm getMTerm] getName] $name [$feed getName] [$best getName] \
          [expr {double($best_distance) / $dbu}]]
}
