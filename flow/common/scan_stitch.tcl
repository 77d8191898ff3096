set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_instances [$inst getName]]} continue
  if {![regexp $scan_cell_regexp [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "[$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set chains [llength $scan_in_ports]
if {$chains != [llength $scan_out_ports] || $chains < 1} {
  error "scan_in_ports and scan_out_ports must pair up"
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flops for $chains chains"
}

# ORDER BY LOCATION
# A serpentine over bands of scan_band_height, from north to south.
set band [expr {round($scan_band_height * $dbu)}]
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {-($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# Chain k runs from the k-th scan input to the k-th scan output over its share of
# the ordered flops, and never ends on a flop that scan_last_exclude matches.
set per_chain [expr {int(ceil(double([llength $ordered]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [string match $scan_last_exclude [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {[string match $scan_last_exclude [[lindex $members $last] getName]]} {
    error "chain $chain has no flop it may end on"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [port_net [lindex $scan_in_ports $chain]]
  foreach inst $members {
    set scan_input [$inst findITerm $scan_data_pin]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst $scan_output_pin]
  }

  # The RTL ties the scan output low; its tie cell goes and the last flop drives the port.
  set out_term [$block findBTerm [lindex $scan_out_ports $chain]]
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous
  puts "SCAN chain $chain: [llength $members] flops, [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
}
