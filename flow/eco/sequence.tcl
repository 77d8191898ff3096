source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks placement power_grid clocked routed route_violations

# START DATABASE
# The routed and filled cluster of the frozen release; nothing is placed, moved or removed.
read_db $::env(ECO_START)
set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_layout_rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The fill stays as it is, so the base layers do not change.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  incr fill
}
puts "ECO $fill fill cells held"

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[plain_name $inst]/$pin is open" }
  return $net
}

proc find_inst {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} { return $inst }
  }
  error "no instance $name"
}

# PORT SIDE NETS
# Each port has a buffer of its own. The counter reads match_ready behind the input
# buffer, where the station's skid logic reads it, and match_valid ahead of the output
# buffer, at the inverter on the station's valid register.
set ready_buffer [[lindex [[[$block findBTerm match_ready] getNet] getITerms] 0] getInst]
set ready_net [pin_net $ready_buffer Y]
set valid_buffer [[driver_of [[$block findBTerm match_valid] getNet]] getInst]
set valid_net [pin_net $valid_buffer A]
set valid_inverter [[driver_of $valid_net] getInst]
if {![string match INV* [[$valid_inverter getMaster] getName]]} {
  error "match_valid is not driven through an inverter"
}
set valid_flop [[driver_of [pin_net $valid_inverter A]] getInst]
if {[plain_name $valid_flop] ne {g_column[3].u_match.head_valid$_DFF_P_}} {
  error "match_valid comes from [plain_name $valid_flop], not from station M3's valid register"
}
set port_buffers {}
foreach bit {59 60 61} {
  set buffer [[driver_of [[$block findBTerm "match_data\[$bit\]"] getNet]] getInst]
  set tie [[driver_of [pin_net $buffer A]] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "match_data\[$bit\] is not tied low behind its buffer"
  }
  lappend port_buffers $buffer
}
puts "ECO match_ready at [$ready_net getName], match_valid at [$valid_net getName],\
  station M3's valid register [plain_name $valid_flop]"

# RESET AND CLOCK
# Column 3's reset stage resets station M3; its register holds rst_n, so QN is the
# active-high reset. The counter takes the clock leaf of M3's valid register, which no
# clock gate stands on: a gated leaf would miss transfers.
set reset_flop [find_inst {g_column[3].u_reset.rst_n_out$_DFF_P_}]
set reset_net [pin_net $reset_flop QN]
set clock_leaf [pin_net $valid_flop CLK]
set net $clock_leaf
while {[$net getBTerms] eq ""} {
  set driver [[driver_of $net] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    error "M3's valid register is clocked behind the gate [plain_name $driver]"
  }
  set net [pin_net $driver A]
}
set enable_net [pin_net $valid_flop SE]
puts "ECO reset [$reset_net getName], clock leaf [$clock_leaf getName], scan enable [$enable_net getName]"

# SPARE GROUP
# The group whose cells lie nearest M3's valid register.
set flop_box [$valid_flop getBBox]
set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  dict lappend groups $group [expr {abs(([$box xMin] + [$box xMax]) / 2 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2 - $flop_y)}]
}
set group ""
dict for {index distances} $groups {
  set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
  if {$group eq "" || $mean < $best} {
    set group $index
    set best $mean
  }
}
puts [format "ECO spare group %s, %.1f um from M3's valid register" $group [expr {$best / $dbu}]]

# The spares in use leave their ties; the ties' nets are rerouted as well.
set changed_nets {}
proc spare {kind index} {
  set inst [$::block findInst spare_g${::group}_${kind}_$index]
  if {$inst eq "NULL"} { error "no spare $kind $index in group $::group" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    $iterm disconnect
    lappend ::changed_nets $net
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::changed_nets $net
  return $net
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::changed_nets $net
}

# SEQUENCE COUNTER
# The flip-flops have QN only, so they hold the complement of the count and QN is the
# count itself. Reset loads ones. With e = match_valid and match_ready:
#   c0' = c0 ^ e, c1' = c1 ^ (e & c0), c2' = c2 ^ (e & c0 & c1), D = ~(c' & ~reset)
eco_route_begin

set count {}
foreach bit {0 1 2} {
  set flop [spare flop $bit]
  set net [new_net eco_match_sequence_$bit]
  join_pin $flop QN $net
  join_pin $flop CLK $clock_leaf
  join_pin $flop SE $enable_net
  lappend count $flop $net
}
lassign $count flop0 count0 flop1 count1 flop2 count2

# match_ready reaches the counter through a spare buffer. Its minimum input budget is
# 0 ps and the counter's leaf is late, so without it hold at the fast corner was 6.7 ps.
set ready_delayed [new_net eco_sequence_ready]
set gate [spare buf 0]
join_pin $gate A $ready_net
join_pin $gate Y $ready_delayed

set not_accept [new_net eco_sequence_not_accept]
set gate [spare nand2 0]
join_pin $gate A $valid_net
join_pin $gate B $ready_delayed
join_pin $gate Y $not_accept

set not_count0 [new_net eco_sequence_not_count_0]
set gate [spare inv 0]
join_pin $gate A $count0
join_pin $gate Y $not_count0

set carry1 [new_net eco_sequence_carry_1]
set gate [spare nor2 0]
join_pin $gate A $not_accept
join_pin $gate B $not_count0
join_pin $gate Y $carry1

set not_carry2 [new_net eco_sequence_not_carry_2]
set gate [spare nand2 1]
join_pin $gate A $carry1
join_pin $gate B $count1
join_pin $gate Y $not_carry2

set next0 [new_net eco_sequence_next_0]
set gate [spare xnor2 0]
join_pin $gate A $count0
join_pin $gate B $not_accept
join_pin $gate Y $next0

set next1 [new_net eco_sequence_next_1]
set gate [spare xor2 0]
join_pin $gate A $count1
join_pin $gate B $carry1
join_pin $gate Y $next1

set next2 [new_net eco_sequence_next_2]
set gate [spare xnor2 1]
join_pin $gate A $count2
join_pin $gate B $not_carry2
join_pin $gate Y $next2

set running [new_net eco_sequence_running]
set gate [spare inv 1]
join_pin $gate A $reset_net
join_pin $gate Y $running

foreach {index next flop} [list 0 $next0 $flop0 1 $next1 $flop1] {
  set gate [spare nand2 [expr {$index + 2}]]
  join_pin $gate A $next
  join_pin $gate B $running
  join_pin $gate Y [new_net eco_sequence_d_$index]
  join_pin $flop D [[$gate findITerm Y] getNet]
}
# The group's four NAND2 are in use, so OAI21 with A2 left on its tie serves as the third.
set gate [spare oai21 0]
set tie_net [$block findNet spare_g${group}_tie_0_net]
$tie_net setDoNotTouch 0
join_pin $gate A2 $tie_net
join_pin $gate A1 $next2
join_pin $gate B $running
join_pin $gate Y [new_net eco_sequence_d_2]
join_pin $flop2 D [[$gate findITerm Y] getNet]

# PORT BITS
# Each port buffer leaves the tie and takes its bit of the count.
foreach buffer $port_buffers net [list $count0 $count1 $count2] {
  set old [pin_net $buffer A]
  lappend changed_nets $old
  [$buffer findITerm A] disconnect
  join_pin $buffer A $net
}

# SCAN CHAIN
# The three flip-flops go into the top's chain right after M3's valid register: the
# next flop's scan input takes the last new flip-flop's output.
set chain_net [pin_net $valid_flop QN]
set next_scan ""
set frontier [list $chain_net]
while {$next_scan eq "" && [llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      set next_scan $iterm
      break
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [pin_net $inst Y]
    }
  }
}
if {$next_scan eq ""} { error "no scan flop follows M3's valid register" }
set scan_net [$next_scan getNet]
lappend changed_nets $scan_net
$next_scan disconnect
join_pin $flop0 SI $scan_net
join_pin $flop1 SI $count0
join_pin $flop2 SI $count1
$next_scan connect $count2
puts "ECO chain: [plain_name $valid_flop] -> three counter flops -> [plain_name [$next_scan getInst]]"

# No input of a spare in use may be left open.
foreach inst [$block getInsts] {
  if {![string match spare_g${group}_* [$inst getName]]} continue
  set open 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open } else { incr used }
  }
  if {$used && $open && ![string match *tie* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} { error "[$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
  }
}

# ROUTE
set touched {}
foreach net $changed_nets {
  dict set touched [$net getName] $net
}
puts "ECO [dict size $touched] nets changed"
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file mkdir $out/reports
set result [eco_route_finish $out/reports/eco_drc.rpt]
puts "ECO route: $result"
if {[dict get $result violations] != 0} {
  error "[dict get $result violations] routing violations after the ECO"
}
foreach inst [$block getInsts] {
  if {[string match spare_g${group}_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

save_stage final

# REPORTS
# Paths through the counter at both corners, from the ECO's own extraction.
set counter_pins [get_pins -of_objects [get_nets eco_*]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through $counter_pins -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $out/reports/eco_setup.rpt
report_checks -path_delay min -through $counter_pins -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out/reports/eco_hold.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco_hold_all.rpt
