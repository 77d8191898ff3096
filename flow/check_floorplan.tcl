# Holds a placed level to its floorplan and scan targets. Reads CHECK_DEF (placed) and
# CHECK_START_DEF (the floorplan before placement), prints one line per target and
# exits non-zero on any miss.

set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set misses 0
proc target {name ok text} {
  if {$ok} {
    puts "PASS  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr ::misses
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# STARTING UTILIZATION
# Cells and macros over the core, from the floorplan's DEF before placement. Read as
# text, because one session holds one design.
set db [ord::get_db]
set text [read [open $::env(CHECK_START_DEF)]]
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
set core_area 0.0
foreach {- site count step} [regexp -all -inline {ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
  foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
  }
  set core_area [expr {$core_area + double($count) * $step * [$row_site getHeight] / $dbu / $dbu}]
}
set used 0.0
set section [string range $text [string first "COMPONENTS" $text] [string first "END COMPONENTS" $text]]
foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $section] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL" || [string match TAPCELL* $master] || [$cell getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set used [expr {$used + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set start_util [expr {100.0 * $used / $core_area}]
# A grade on the 900 MHz outline with larger SRAMs is held to its own plan's figure
# (CHECK_UTILIZATION, in percent).
set planned_util 54.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set planned_util $::env(CHECK_UTILIZATION)
}
if {$level eq "engine"} {
  target start_utilization [expr {abs($start_util - $planned_util) <= 1.0}] \
    [format "%.2f%% (%g +/- 1)" $start_util $planned_util]
}

# PLACED DESIGN
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

set macros {}
set flops 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr flops
  }
}

# SLVT SHARE
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
target slvt_share [expr {$share <= 28.0}] [format "%.1f%% of %d cells (at most 28)" $share $cells]

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
proc expected_side {name} {
  if {$::level eq "engine"} {
    return [list north {M5 M3}]
  }
  if {[regexp {^(east_|match_)} $name]} {
    return [list east {M4 M6}]
  }
  return [list west {M4 M6}]
}
set wrong_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers [pin_layer $bterm]
    continue
  }
  lassign [expected_side $name] side layers
  if {[pin_side $bterm] ne $side || [pin_layer $bterm] ni $layers} {
    lappend wrong_pins "$name:[pin_side $bterm]/[pin_layer $bterm]"
  }
}
target pin_sides [expr {![llength $wrong_pins]}] "[llength $wrong_pins] misplaced [lrange $wrong_pins 0 5]"

# PIN PAIRS
# Every east_* pin of the cluster lies at exactly the height, on the layer and in the size of
# its west_* partner, so that neighbouring clusters join with straight wires.
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box yMin] [$box yMax] [$box getDX] [[$box getTechLayer] getName]]
    }
  }
  return none
}
if {$level eq "cluster"} {
  set pairs 0
  set unlike {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match east_* $name]} continue
    set partner [$block findBTerm [regsub {^east_} $name west_]]
    if {$partner eq "NULL"} {
      lappend unlike "$name:unpaired"
      continue
    }
    incr pairs
    set east [pin_box $bterm]
    set west [pin_box $partner]
    if {$east eq "none" || $east ne $west} {
      lappend unlike "$name:[join $east /]:[join $west /]"
    }
  }
  target pin_pairs [expr {$pairs > 0 && ![llength $unlike]}] \
    "$pairs east pins, [llength $unlike] unlike their west partner (y, y, width, layer) [lrange $unlike 0 3]"
}

# ROUTING LAYERS
# No signal wire above the level's top layer, and above it only supply straps.
set top_signal [expr {$level eq "engine" ? "M6" : "M7"}]
set top_supply [expr {$level eq "engine" ? "M6" : "M9"}]
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]

# A routed wire is stored as a stream of opcodes, not as shapes. A point adds a segment on the
# current layer once its path has a start (a first point, a via or a junction), and a via
# reaches its top layer whichever way the path goes through it.
set decoder [odb::dbWireDecoder]
proc shapes_above {wire top_level} {
  set decoder $::decoder
  set count 0
  set started 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set started 0
      continue
    }
    if {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set started 1
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
      set started 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
      set started 1
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {!$started} {
        set started 1
        continue
      }
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr count
    }
  }
  return $count
}

set high_supply 0
set high_signal 0
set high_nets {}
set wired_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply_level} {
          incr high_supply
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired_nets
  set shapes [shapes_above $wire $top_signal_level]
  if {$shapes} {
    incr high_signal $shapes
    lappend high_nets [$net getName]
  }
}
foreach layer $supply_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_supply_level} {
    incr high_supply
  }
}
set signal_text "$high_signal signal shapes above $top_signal in [llength $high_nets] of $wired_nets routed nets"
if {[llength $high_nets]} {
  append signal_text " ([lrange $high_nets 0 5])"
}
target routing_layers [expr {$high_signal == 0 && $high_supply == 0}] \
  "$signal_text, $high_supply supply shapes above $top_supply"

# MACROS AND CHANNELS
proc gaps_along_x {boxes} {
  set core [$::block getCoreArea]
  set edges [list [$core xMin]]
  foreach box [lsort -integer -index 0 $boxes] {
    lappend edges [lindex $box 0] [lindex $box 1]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [um [expr {$right - $left}]]
  }
  return $gaps
}

if {$level eq "engine"} {
  set aspect [expr {$height / $width}]
  target aspect [expr {$aspect >= 1.5 && $aspect <= 2.5}] [format "%.2f x %.2f um, 1:%.2f (tall, about 1:2)" $width $height $aspect]

  set wanted {*u_range_even* MY *u_range_odd* R0 *u_ptr* R0}
  foreach {pattern orient} $wanted {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      target macro_orientation 0 "$pattern matches [llength $found] macros"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set flush [expr {[[$inst getBBox] yMin] == [$core yMin]}]
    target macro_orientation [expr {[$inst getOrient] eq $orient && $flush}] \
      "[$inst getName] [$inst getOrient] (want $orient), flush with the core's south edge: $flush"
  }

  set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax]
  }]
  # A negative gap is an overlap of two SRAMs and fails with the narrow channels. A grade
  # with narrower channels gives its least channel (CHECK_MIN_CHANNEL, in um).
  set min_channel 14.0
  if {[info exists ::env(CHECK_MIN_CHANNEL)] && $::env(CHECK_MIN_CHANNEL) ne ""} {
    set min_channel $::env(CHECK_MIN_CHANNEL)
  }
  set bad {}
  foreach gap [gaps_along_x $boxes] {
    if {abs($gap) > 0.001 && $gap < $min_channel} {
      lappend bad $gap
    }
  }
  target keepouts [expr {![llength $bad]}] \
    "channels beside macros [join [lmap gap [gaps_along_x $boxes] {format %.2f $gap}] { }] um (each 0 or at least [format %g $min_channel])"
} else {
  set engines [lsort -dictionary [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "dfa_engine"} continue
    $inst getName
  }]]
  target engine_count [expr {[llength $engines] == 8}] "[llength $engines] engine instances"

  set wrong {}
  foreach name $engines {
    regexp {(\d+)$} $name -> number
    set inst [$block findInst $name]
    set want [expr {$number < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "$name:[$inst getOrient]"
    }
  }
  target macro_orientation [expr {![llength $wrong]}] "south row R0, north row MX; wrong: $wrong"

  set columns {}
  foreach name $engines {
    set box [[$block findInst $name] getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
  set boxes {}
  dict for {x0 x1} $columns {
    lappend boxes [list $x0 $x1]
  }
  set gaps [gaps_along_x $boxes]
  set bad {}
  foreach gap $gaps {
    if {$gap > 12.0 || $gap < -0.001} {
      lappend bad $gap
    }
  }
  target channels [expr {[llength $boxes] == 4 && ![llength $bad]}] \
    "[llength $boxes] columns, channels [join [lmap gap $gaps {format %.2f $gap}] { }] um (each 0 to 12)"

  # Every register of a station stands within 2 um of the x span that its fence takes.
  source [file join [file dirname [info script]] cluster stations.tcl]
  set tolerance [expr {round(2.0 * $dbu)}]
  set registers 0
  set stray {}
  foreach fence [station_fence_boxes $block] {
    lassign $fence name patterns fence_boxes
    lassign [lindex $fence_boxes 0] x0 - x1
    set centres {}
    foreach inst [station_members $block $patterns] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend centres $x
      if {$x < $x0 - $tolerance || $x > $x1 + $tolerance} {
        lappend stray "[$inst getName]:[format %.2f [um $x]]"
      }
    }
    if {![llength $centres]} {
      lappend stray "$name:no_registers"
      continue
    }
    incr registers [llength $centres]
    puts [format "STATION %-15s %3d registers, x %.2f to %.2f um, mean %.2f, span %.2f to %.2f" $name \
      [llength $centres] [um [tcl::mathfunc::min {*}$centres]] [um [tcl::mathfunc::max {*}$centres]] \
      [um [expr {[tcl::mathop::+ {*}$centres] / double([llength $centres])}]] [um $x0] [um $x1]]
  }
  target stations [expr {$registers > 0 && ![llength $stray]}] \
    "$registers station registers, [llength $stray] outside their span by over 2 um [lrange $stray 0 3]"
}

# SCAN
# Every flop is a scan flop and sits on exactly one chain from a scan input to a scan output.
proc next_scan_flop {net} {
  # Breadth first through buffers and inverters, which repair may put on a chain.
  set frontier [list $net]
  for {set hop 0} {$hop < 6 && [llength $frontier]} {incr hop} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  return NULL
}
proc chain_end {net} {
  # The port or block pin that the last flop reaches, through buffers too. A chain
  # across the die can pass a long string of repeaters.
  set frontier [list $net]
  for {set hop 0} {$hop < 40 && [llength $frontier]} {incr hop} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
          return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  return NULL
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_g* [$inst getName]]} {
    if {[string match SDFH* $name]} { incr spare_flops }
    continue
  }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
}
target scan_flops [expr {$plain_flops == 0}] \
  "$scan_flops scan flops, $plain_flops without scan, $spare_flops spare flops left out"

set chained 0
set chains 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop eq "NULL" || [dict exists $seen $flop]} break
    dict set seen $flop 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set ends [expr {$net eq "NULL" ? "NULL" : [chain_end $net]}]
  incr chained $length
  if {$ends eq "NULL"} {
    lappend broken "[$bterm getName] ends after $length flops"
  }
  puts [format "CHAIN %s  %d flops  into %s" [$bterm getName] $length $ends]
}
if {$level eq "cluster"} {
  # Each engine's own chain comes back out on the scan output of its number.
  set unjoined {}
  foreach name $engines {
    regexp {(\d+)$} $name -> number
    set net [[[$block findInst $name] findITerm scan_out] getNet]
    if {$net eq "NULL" || [chain_end $net] ne "scan_out\[$number\]"} {
      lappend unjoined $name
    }
  }
  target engine_chains [expr {![llength $unjoined]}] "engines whose scan_out misses its port: $unjoined"
}

set want_chains [expr {$level eq "engine" ? 1 : 8}]
target scan_chains [expr {$chains == $want_chains && $chained == $scan_flops && ![llength $broken]}] \
  "$chains chains (want $want_chains), $chained of $scan_flops scan flops on a chain $broken"

source [file dirname [info script]]/check_spares.tcl

puts "floorplan targets: $misses missed"
if {$misses} {
  exit 1
}
exit 0
