# CHAINS AS STITCHED
# Each chain is walked from its scan input to its scan output. Buffers and inverters
# on a shift connection are collected, and those that drive nothing once it is gone
# are removed.
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc buffer_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

# Repair may have split a flop's output with buffers or inverter pairs, so the search
# goes through both and keeps count of the inversions.
proc chain_step {net} {
  set buffers {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    foreach iterm [chain_sinks $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_cell_regexp $master] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
        if {$inverted} {
          error "[$inst getName] takes its scan input inverted"
        }
        return [list $inst $buffers]
      }
      set flip [regexp $::scan_inverter_regexp $master]
      if {!$flip && ![regexp $::scan_buffer_regexp $master]} continue
      set output [buffer_output $inst]
      if {$output eq ""} continue
      lappend buffers $inst
      lappend pending [list $output [expr {$inverted ^ $flip}]]
    }
  }
  return [list "" $buffers]
}

# A chain's ends are ports, or pins named INSTANCE/PIN where a chain starts at a port
# buffer's output or ends at a hardened block's scan input.
proc chain_term {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "no chain end $name"
  }
  return $term
}

proc term_location {term} {
  if {[$term getTypeName] eq "dbITerm"} {
    return [[$term getInst] getLocation]
  }
  lassign [$term getFirstPinLocation] found x y
  return [list $x $y]
}

# A chain may end on a flop only if scan_last_exclude doesn't match its name and, where
# scan_last_allowed names a command, that command accepts the flop.
proc may_end_chain {inst} {
  if {[string match $::scan_last_exclude [$inst getName]]} {
    return 0
  }
  if {[info exists ::scan_last_allowed]} {
    return [{*}$::scan_last_allowed $inst]
  }
  return 1
}

proc walk_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[chain_term $in_port] getNet]
  set out_term [chain_term $out_port]
  if {[$out_term getNet] eq "NULL"} {
    error "$out_port is not connected"
  }
  set out_name [[$out_term getNet] getName]
  set members {}
  set chain_buffers {}
  while {1} {
    lassign [chain_step $net] next buffers
    if {$next eq ""} {
      break
    }
    if {[lsearch -exact $members $next] >= 0} {
      error "the chain from $in_port comes back to [$next getName]"
    }
    lappend members $next
    lappend chain_buffers {*}$buffers
    set net [[$next findITerm $::scan_output_pin] getNet]
    if {$net eq "NULL"} {
      error "[$next getName]/$::scan_output_pin has no net"
    }
  }

  # From the last flop to the scan output, through buffers and inverter pairs.
  set pending [list [list $net 0]]
  set reached 0
  while {[llength $pending] && !$reached} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    if {[$current getName] eq $out_name} {
      if {$inverted} {
        error "$out_port is driven inverted"
      }
      set reached 1
      break
    }
    foreach iterm [chain_sinks $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip [regexp $::scan_inverter_regexp $master]
      if {!$flip && ![regexp $::scan_buffer_regexp $master]} continue
      set output [buffer_output $inst]
      if {$output eq ""} continue
      lappend chain_buffers $inst
      lappend pending [list $output [expr {$inverted ^ $flip}]]
    }
  }
  if {!$reached} {
    error "the last flop found, [[lindex $members end] getName], does not drive $out_port"
  }
  return [list $members [lsort -unique $chain_buffers]]
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length {members} {
  set length 0
  set previous ""
  foreach inst $members {
    set here [flop_location $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $length
}

# ORDER BY CLOCK TREE
# Shift connections between flops on different branches of the tree lose hold to the
# derates on the clock paths below the branch point, which pessimism removal cannot
# credit. The chain therefore follows the tree depth first: every leaf net's flops in
# a row, sibling leaves next to each other, and later branches ahead of earlier ones,
# so that a connection between branches runs into an earlier clock. Within a leaf the
# chain goes to the nearest flop not yet taken.
proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "[get_full_name $pin] has no clock arrival ($arrival)"
  }
  return $arrival
}

proc nearest_first {flops start} {
  upvar $start point
  set entries [lmap inst $flops { list $inst {*}[flop_location $inst] }]
  set ordered {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - [lindex $point 0]) + abs([lindex $entry 2] - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend ordered [lindex $entry 0]
    set point [lrange $entry 1 2]
  }
  return $ordered
}

proc tree_order {net members_name start depth} {
  upvar $members_name members
  upvar $start point
  if {$depth > 40} {
    error "the clock tree below [$net getName] is deeper than 40 cells"
  }
  set flops {}
  set branches {}
  foreach iterm [chain_sinks $net] {
    set inst [$iterm getInst]
    if {[dict exists $members $inst] && [[$iterm getMTerm] getName] eq $::scan_clock_pin} {
      lappend flops $inst
      dict unset members $inst
      continue
    }
    if {![regexp $::scan_clock_cell_regexp [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend branches [list [$output getNet] [pin_arrival $output]]
    }
  }
  set ordered {}
  foreach branch [lsort -real -decreasing -index 1 $branches] {
    lappend ordered {*}[tree_order [lindex $branch 0] members point [expr {$depth + 1}]]
  }
  lappend ordered {*}[nearest_first $flops point]
  return $ordered
}

proc order_by_tree {flops start} {
  set members [dict create]
  foreach inst $flops {
    dict set members $inst 1
  }
  set point $start
  set root [[[ord::get_db_block] findBTerm $::scan_clock_port] getNet]
  set ordered [tree_order $root members point 0]
  if {[dict size $members]} {
    error "[dict size $members] scan flops are not reached from $::scan_clock_port, such as [[lindex [dict keys $members] 0] getName]"
  }
  return $ordered
}

proc leaf_changes {members} {
  set changes 0
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm $::scan_clock_pin] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# RESTITCH
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain 0
foreach in_port $scan_in_ports out_port $scan_out_ports {
  lassign [walk_chain $in_port $out_port] members buffers
  if {![llength $members]} {
    error "chain $chain from $in_port reaches no scan flop"
  }
  set before_length [chain_length $members]

  set before_changes [leaf_changes $members]
  set ordered [order_by_tree $members [term_location [chain_term $in_port]]]

  # The chain must end on a flop that may_end_chain accepts.
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && ![may_end_chain [lindex $ordered $last]]} {
    incr last -1
  }
  if {![may_end_chain [lindex $ordered $last]]} {
    error "chain $chain has no flop it may end on"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  set previous [[chain_term $in_port] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm $scan_data_pin]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm $scan_output_pin] getNet]
  }
  set out_term [chain_term $out_port]
  $out_term disconnect
  $out_term connect $previous

  # Buffers of the old shift connections that now drive nothing.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set output [buffer_output $inst]
      if {$output ne "" && ([llength [chain_sinks $output]] || [llength [$output getBTerms]])} {
        lappend kept $inst
        continue
      }
      if {$output ne ""} {
        foreach iterm [$output getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
    set buffers $kept
  }

  set after_length [chain_length $ordered]
  puts [format "SCAN chain %d: %d flops, %d old shift buffers removed" $chain [llength $ordered] $removed]
  puts [format "SCAN chain %d: connections between clock leaves %d before, %d after" \
    $chain $before_changes [leaf_changes $ordered]]
  puts [format "SCAN chain %d: flop-to-flop length %.0f um before, %.0f um after" \
    $chain [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
  incr chain
}
