set_thread_count $::env(THREADS)
set script [info script]

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} { error "missing input: $path" }
}

# CORNERS
# One corner is read plainly, as the project's timing checks do. With several, each gets its
# own libraries and parasitics, as in the flow's repair stages, where the input budgets'
# reference register is chosen across all of them.
set corners $::env(CORNERS)
set report_corner $::env(REPORT_CORNER)
if {[lsearch -exact $corners $report_corner] < 0} { error "REPORT_CORNER $report_corner is not among CORNERS $corners" }
set several [expr {[llength $corners] > 1}]
if {$several} { define_corners {*}$corners }
foreach corner $corners {
  set variable LIBERTY_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "no $variable" }
  foreach lib $::env($variable) {
    need_file $lib
    if {$several} { read_liberty -corner $corner $lib } else { read_liberty $lib }
  }
}

proc scene_args {corner} {
  if {$::several} { return [list -corner $corner] }
  return {}
}

# CLOCK ARRIVALS
# Early and late arrival of the rising clock at a pin at one corner, in ps.
proc clock_arrival {pin corner} {
  set scene [expr {$::several ? [list -scene $corner] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "arrival at $pin not understood: $text"
  }
  return [list $early $late]
}

proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival of the top's registers, midway between early and late, and each station's
# distance from it. The engines and the spare flops, whose clock pins are tied, are left out.
proc register_clock {corner} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^u_engine\d+$} $cell] || [string match spare_* $cell]} continue
    dict set times $pin [mean [clock_arrival $pin $corner]]
  }
  if {![dict size $times]} { error "no register has a clock arrival" }
  set average [mean [dict values $times]]
  set offsets {}
  dict for {pin time} $times { dict lappend offsets [station $pin] [expr {$time - $average}] }
  return [list $average [dict size $times] $offsets]
}

# STATIONS
# A register stands for the module instance that holds it, a port for its bus, and the
# eight engines for one group.
proc station {pin} {
  if {[get_property $pin is_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_engine\d+$} $cell]} { return "engines" }
  set cell [regsub {\$_.*$} $cell {}]
  if {[regexp {^(.*)\.[^.]+$} $cell -> module]} { return $module }
  return [regsub {\[\d+\]$} $cell {}]
}

proc end_label {pin} {
  if {[get_property $pin is_port]} { return [station $pin] }
  return "[station $pin]/[get_property $pin name]"
}

# DESIGN AND PARASITICS
# A database gets the flow's wire estimates (WIRES: placement, or global_routing on a globally
# routed one), with the constraints read first as the flow's stages read them, so that the
# input budgets take the same reference register. WIRED_REFERENCE=1 reads them after the
# estimates instead, so that the reference is chosen on the wires, as sign-off chooses it.
# A netlist gets each corner's extracted parasitics before its constraints, as sign-off.
set ::clock_tree_built 1
if {[info exists ::env(LEVEL_DB)] && $::env(LEVEL_DB) ne ""} {
  set platform $::env(PLATFORM_DIR)
  need_file $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    need_file $lef
    read_lef $lef
  }
  need_file $::env(LEVEL_DB)
  read_db $::env(LEVEL_DB)
  need_file $::env(SDC)
  set wired_reference [expr {[info exists ::env(WIRED_REFERENCE)] && $::env(WIRED_REFERENCE) eq "1"}]
  if {!$wired_reference} {
    read_sdc $::env(SDC)
    set bare_clock [register_clock $report_corner]
  }
  # wire settings of the flow's stages
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M6
  set wires $::env(WIRES)
  if {$wires ni {placement global_routing}} { error "WIRES is placement or global_routing, not $wires" }
  estimate_parasitics -$wires
  set source "$::env(LEVEL_DB), wires estimated from the [string map {_ { }} $wires]"
  if {$wired_reference} {
    read_sdc $::env(SDC)
    append source ", constraints read on the wires"
  }
} else {
  foreach netlist $::env(NETLISTS) {
    need_file $netlist
    read_verilog $netlist
  }
  link_design $::env(TOP)
  set spefs {}
  foreach corner $corners {
    set spef $::env(SPEF_[string toupper $corner])
    need_file $spef
    if {$several} { read_spef -corner $corner $spef } else { read_spef $spef }
    lappend spefs $spef
  }
  need_file $::env(SDC)
  read_sdc $::env(SDC)
  set source "$::env(NETLISTS) with [join $spefs {, }]"
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# INPUT DELAYS
# The budgets name their reference register only in the constraints as the timer holds them.
write_sdc $out_dir/effective.sdc
set input_delays {}
set reference ""
set text [read [open $out_dir/effective.sdc]]
# The file's time unit is found from the clock's period, which the session gives in ps.
if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> written_period]} {
  error "effective.sdc: no period of clk"
}
set scale [expr {[get_property [get_clocks clk] period] / $written_period}]
set object {(?:\{([^\}]+)\}|([^\s\]]+))}
set pattern "^set_input_delay (\\S+) -clock \\\[get_clocks $object\\\](?: -(min|max))?(?: -add_delay)?"
append pattern "(?: -reference_pin \\\[get_pins $object\\\])? \\\[get_ports $object\\\]\$"
foreach line [split $text \n] {
  if {![string match "set_input_delay *" $line]} continue
  if {![regexp $pattern $line -> value clock_braced clock edge pin_braced pin port_braced port]} {
    error "effective.sdc: line not understood: $line"
  }
  set pin [string cat $pin_braced $pin]
  set port [string cat $port_braced $port]
  foreach side [expr {$edge eq "" ? {min max} : $edge}] {
    dict set input_delays $port $side [expr {$value * $scale}]
  }
  if {$pin ne ""} { set reference $pin }
}
if {![dict size $input_delays]} { error "effective.sdc: no input delay" }

# HOLD CELLS
# The flow's hold repair names the buffers it inserts hold<N>, and the kit's delay cells are
# barred elsewhere, so a port buffer (input<N>, output<N>) made of one was resized by it.
set hold_cells {}
set port_delay_cells {}
set masters {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold\d+$} $name]} {
    lappend hold_cells $cell
    dict set masters $name $master
  } elseif {[regexp {^(input|output)\d+$} $name] && [regexp {^HB\d} $master]} {
    lappend port_delay_cells $cell
    dict set masters $name $master
  }
}
if {![llength $hold_cells]} { error "no hold cells (hold<N>) in $::env(TOP)" }

# GROUPS
# A cell joins the group of the startpoints that reach its input and the endpoints that its
# output reaches.
set groups {}
set cell_group {}
foreach cell [concat $hold_cells $port_delay_cells] {
  set name [get_full_name $cell]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set starts [lsort -unique [lmap pin [get_fanin -to $input -startpoints_only -flat] { station $pin }]]
  set end_pins [get_fanout -from $output -endpoints_only -flat]
  set ends [lsort -unique [lmap pin $end_pins { end_label $pin }]]
  if {![llength $starts] || ![llength $end_pins]} { error "$name: no startpoint or no endpoint" }
  set key "[join $starts +] -> [join $ends +]"
  dict set cell_group $name $key
  dict lappend groups $key $name
  foreach pin $end_pins {
    if {![get_property $pin is_port] || [get_property $pin direction] eq "output"} {
      dict set group_ends $key [get_full_name $pin] 1
    }
  }
}

# Worst hold path to an endpoint at a corner: slack, the delay of the hold cells and of the
# resized port buffers on it, the launch clock's early arrival (the reference register's for
# an input), the capture clock's late one, the input port it starts from, the data's delay
# after the launch clock, the check's own part of the required time (hold time and
# uncertainty less pessimism removal), and the number of those cells.
proc worst_path {endpoint corner} {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} { set pin [get_ports $endpoint] }
  set ends [find_timing_paths -path_delay min -to $pin {*}[scene_args $corner] -group_path_count 1]
  if {![llength $ends]} { error "no hold path to $endpoint at $corner" }
  set end [lindex $ends 0]
  set added 0.0
  set cells 0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [regexp {^((?:hold|input|output)\d+)/Y$} $name -> cell]
        && [dict exists $::cell_group $cell] && [lindex $previous 0] eq "$cell/A"} {
      set added [expr {$added + $arrival - [lindex $previous 1]}]
      incr cells
    }
    set previous [list $name $arrival]
  }
  set start [get_property $end startpoint]
  set port ""
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    set launch [lindex [clock_arrival $::reference $corner] 0]
  } else {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == true"]
    set launch [lindex [clock_arrival [lindex $clock_pin 0] $corner] 0]
  }
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  return [list [get_property $end slack] $added $launch $capture $port \
    [expr {[get_property $end arrival] - $launch}] [expr {[get_property $end required] - $capture}] $cells]
}

# MEASURE
# Every group's endpoints with the cells in place, then with the hold cells' delay taken
# out and the resized port buffers back at the flow's port buffer, the wires left as they
# are.
proc measure {corner} {
  set found {}
  dict for {key present} $::group_ends {
    foreach endpoint [dict keys $present] {
      dict set found $key $endpoint [worst_path $endpoint $corner]
    }
  }
  return $found
}

set with {}
foreach corner $corners { dict set with $corner [measure $corner] }

foreach cell $hold_cells {
  set name [get_full_name $cell]
  foreach corner $corners {
    set_assigned_delay -cell {*}[scene_args $corner] -from [get_pins $name/A] -to [get_pins $name/Y] 0
  }
}
set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
foreach cell $port_delay_cells {
  if {![replace_cell $cell $port_buffer]} { error "[get_full_name $cell] could not be made a port buffer again" }
}
set without {}
foreach corner $corners { dict set without $corner [measure $corner] }

# REPORT
set report [open $out_dir/hold_cells.txt w]
puts $report "hold cells of $::env(TOP) from $source, written by $script"
puts $report "constraints $::env(SDC), corners $corners, arrivals at $report_corner"
lassign [register_clock $report_corner] clock_mean register_count clock_offsets
set reference_times [clock_arrival $reference $report_corner]
puts $report [format "top registers %d, mean clock arrival %.1f ps at %s" $register_count $clock_mean $report_corner]
puts $report [format "input budgets' reference %s, early %.1f ps, late %.1f ps, midway %+.1f ps from the mean" \
  $reference {*}$reference_times [expr {[mean $reference_times] - $clock_mean}]]
set counts {}
foreach cell $hold_cells { dict incr counts [dict get $masters [get_full_name $cell]] }
set by_master [lmap {master count} [lsort -stride 2 -index 0 $counts] { format "%s %d" $master $count }]
puts $report "hold cells by master: [join $by_master {, }]"

puts $report ""
puts $report "Slacks are each group's worst, in ps. Added is the mean delay of the group's cells on the worst"
puts $report "path to each endpoint, and launch and capture are the mean early and late clock arrivals of those"
puts $report "paths at $report_corner (an input's launch is its reference register's). Short is the sum over the"
puts $report "endpoints of the worst negative slack without the cells at any corner."
puts $report ""
set header [format "%-62s %5s %5s %5s" group hold port ends]
foreach corner $corners { append header [format " %9s %9s" "$corner" "without"] }
append header [format " %7s %7s %7s %7s %s" short added launch capture "input delay min/max"]
puts $report $header

set totals {hold 0 port 0}
set rows {}
dict for {key cells} $groups {
  set hold_count [llength [lmap cell $cells { if {![regexp {^hold} $cell]} continue; set cell }]]
  set port_count [expr {[llength $cells] - $hold_count}]
  dict incr totals hold $hold_count
  dict incr totals port $port_count
  set endpoints [dict keys [dict get $group_ends $key]]
  set row [format "%-62s %5d %5d %5d" $key $hold_count $port_count [llength $endpoints]]
  foreach corner $corners {
    set now [lmap endpoint $endpoints { lindex [dict get $with $corner $key $endpoint] 0 }]
    set bare [lmap endpoint $endpoints { lindex [dict get $without $corner $key $endpoint] 0 }]
    append row [format " %9.1f %9.1f" [tcl::mathfunc::min {*}$now] [tcl::mathfunc::min {*}$bare]]
  }
  set short 0.0
  foreach endpoint $endpoints {
    set worst [tcl::mathfunc::min {*}[lmap corner $corners { lindex [dict get $without $corner $key $endpoint] 0 }]]
    set short [expr {$short + min($worst, 0.0)}]
  }
  set paths [lmap endpoint $endpoints { dict get $with $report_corner $key $endpoint }]
  set delays {}
  foreach path $paths {
    set port [lindex $path 4]
    if {$port ne "" && [dict exists $input_delays $port]} {
      dict set delays [format "%.0f/%.0f" [dict get $input_delays $port min] [dict get $input_delays $port max]] 1
    }
  }
  append row [format " %7.1f %7.1f %7.1f %7.1f %s" $short [mean [lmap path $paths { lindex $path 1 }]] \
    [mean [lmap path $paths { lindex $path 2 }]] [mean [lmap path $paths { lindex $path 3 }]] \
    [expr {[dict size $delays] ? [join [dict keys $delays] ,] : "-"}]]
  lappend rows [list [llength $cells] $row]
}
foreach entry [lsort -integer -decreasing -index 0 $rows] { puts $report [lindex $entry 1] }

# Where the stations' clocks stand about the mean. For a database the first column is the
# timing without wires, on which the flow's stages choose the input budgets' reference.
puts $report ""
puts $report "Clock of each station at $report_corner, mean of its registers midway between early and late, in ps from"
puts $report "the top registers' mean[expr {[info exists bare_clock] ? ", before and after the wire estimates" : ""}]."
puts $report ""
puts $report [format "%-28s %9s %12s %12s" station registers "before wires" "with wires"]
foreach name [lsort -dictionary [dict keys $clock_offsets]] {
  set offsets [dict get $clock_offsets $name]
  set before -
  if {[info exists bare_clock] && [dict exists [lindex $bare_clock 2] $name]} {
    set before [format %+.1f [mean [dict get [lindex $bare_clock 2] $name]]]
  }
  puts $report [format "%-28s %9d %12s %12s" $name [llength $offsets] $before [format %+.1f [mean $offsets]]]
}
puts $report ""
puts $report [format "HOLD CELLS %s: %d hold cells and %d resized port buffers in %d groups" $::env(TOP) \
  [dict get $totals hold] [dict get $totals port] [dict size $groups]]
close $report

# Every cell with its master and group, and every endpoint with its paths, for comparing two
# layouts.
set listing [open $out_dir/hold_cells.tsv w]
puts $listing "# written by $script"
puts $listing "cell\tmaster\tgroup"
foreach cell [concat $hold_cells $port_delay_cells] {
  set name [get_full_name $cell]
  puts $listing "$name\t[dict get $masters $name]\t[dict get $cell_group $name]"
}
close $listing
set listing [open $out_dir/hold_endpoints.tsv w]
puts $listing "# written by $script"
puts $listing [join {group endpoint corner slack without cells added launch capture data "data without" check \
  "start port"} \t]
foreach corner $corners {
  dict for {key paths} [dict get $with $corner] {
    dict for {endpoint path} $paths {
      lassign $path slack added launch capture port data check cells
      set bare [dict get $without $corner $key $endpoint]
      puts $listing [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $key $endpoint \
        $corner $slack [lindex $bare 0] $cells $added $launch $capture $data [lindex $bare 5] $check $port]
    }
  }
}
close $listing
puts [read [open $out_dir/hold_cells.txt]]
