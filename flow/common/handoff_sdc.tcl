set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set signoff_sdc $::env(SIGNOFF_SDC)

# LEVEL AT ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# REFERENCE PIN
# The sign-off constraints are read after the clock tree, with this corner alone loaded,
# so that at_mean_arrival picks the register that sign-off counts the budgets from.
set ::clock_tree_built 1
source $signoff_sdc
if {![info exists outside] || [llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin"} {
  error "$signoff_sdc gave no reference pin: [expr {[info exists outside] ? $outside : {outside unset}}]"
}
set clock [lindex $outside 1]
set reference [get_full_name [lindex $outside 3]]
puts "REFERENCE $::env(DESIGN) $corner $reference"

# LIBERTY LIMITS
# The limits come from the Liberty text, which the timer does not give back per pin.
proc liberty_text {file} {
  if {![info exists ::liberty_text($file)]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_text($file) $data
  }
  return $::liberty_text($file)
}

proc liberty_file {library} {
  foreach file $::env(LIBERTY) {
    if {[regexp "library\\s*\\(\\s*\"?$library\"?\\s*\\)" [string range [liberty_text $file] 0 4000]]} {
      return $file
    }
  }
  error "no Liberty file holds library $library"
}

# The body of the first group 'kind (name) { ... }' in text.
proc liberty_group {text kind name} {
  if {![regexp -indices "\\m$kind\\s*\\(\\s*\"?[regsub -all {[][$\\.]} $name {\\&}]\"?\\s*\\)\\s*\\\{" $text match]} {
    return ""
  }
  set start [lindex $match 1]
  set depth 0
  set length [string length $text]
  for {set at $start} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} { return [string range $text $start+1 $at-1] }
      }
    }
  }
  error "unbalanced Liberty group $kind ($name)"
}

# Attribute of a pin's own group, leaving out its timing and power groups.
proc liberty_attribute {body name} {
  regsub -all {\m(timing|internal_power|receiver_capacitance)\s*\([^)]*\)\s*\{[^{}]*(\{[^{}]*\}[^{}]*)*\}} $body {} own
  if {[regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $own -> value]} {
    return $value
  }
  return ""
}

# {max_transition max_capacitance} of a library pin, in the library's units; the
# transition falls back to the library's default.
proc pin_limits {lib_pin} {
  set cell [get_property $lib_pin lib_cell]
  set library [get_name [get_property $cell library]]
  set text [liberty_text [liberty_file $library]]
  set body [liberty_group [liberty_group $text cell [get_name $cell]] pin [get_name $lib_pin]]
  if {$body eq ""} {
    error "no Liberty group for [get_name $cell]/[get_name $lib_pin] in $library"
  }
  set transition [liberty_attribute $body max_transition]
  if {$transition eq ""} {
    regexp {default_max_transition\s*:\s*([-0-9.eE+]+)\s*;} $text -> transition
  }
  return [list $transition [liberty_attribute $body max_capacitance]]
}

proc lib_pin_of {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell eq ""} {
    error "[get_full_name $pin] has no Liberty cell"
  }
  return [get_lib_pins [get_name [get_property $cell library]]/[get_name $cell]/[get_property $pin lib_pin_name]]
}

# DESIGN RULES
# Every cell pin on a boundary net, loads of the inputs and drivers of the outputs.
set transitions {}
set port_limits {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::pin_direction $port]
  if {$direction ni {input output}} continue
  set connected [$port connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_top_level_port]} continue
    lassign [pin_limits [lib_pin_of $pin]] transition capacitance
    if {$transition ne ""} {
      lappend transitions $transition
    }
    if {$direction eq "output" && [sta::pin_direction $pin] eq "output"} {
      if {$capacitance eq ""} {
        error "[get_full_name $pin] drives [get_full_name $port] without a max_capacitance"
      }
      dict lappend port_limits [expr {double($capacitance)}] [get_full_name $port]
    }
  }
  $connected finish
}
$ports finish
if {![llength $transitions]} {
  error "no Liberty transition limit on the boundary nets"
}
set max_transition [tcl::mathfunc::min {*}[lmap value $transitions { expr {double($value)} }]]

# Bits of a bus share one pattern where every bit has the same limit.
proc port_patterns {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      dict lappend buses $name $name
    }
  }
  set patterns {}
  dict for {base bits} $buses {
    if {[llength $bits] > 1 && [llength $bits] == [llength [get_ports "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return [lsort -dictionary $patterns]
}

proc number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

set rules [list "" "# DESIGN RULES"]
lappend rules \
  "# The level was repaired to the kit's Liberty limits at this corner, with no margin and" \
  "# no fanout limit, so the boundary nets are held to the same limits here." \
  "set_max_transition [number $max_transition] \[current_design\]"
foreach limit [lsort -real [dict keys $port_limits]] {
  lappend rules "set_max_capacitance [number $limit] \[get_ports {[join [port_patterns [dict get $port_limits $limit]]]}\]"
}

# HAND-OFF CONSTRAINTS
# The sign-off text with the source line of the SDC procedures and the arrival call replaced by the pin.
set channel [open $signoff_sdc r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set out [list "# Generated by flow/common/handoff_sdc.tcl from $signoff_sdc for the $corner corner."]
set sources 0
set calls 0
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "$signoff_sdc sources $file, which the hand-off cannot carry"
    }
    incr sources
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable name]} {
    incr calls
    if {$name ne $clock} {
      error "$signoff_sdc asks for $name, the session resolved $clock"
    }
    lappend out \
      "$indent# The level's clock tree is built, so its clock is propagated." \
      "${indent}set_propagated_clock \[get_clocks $name\]" \
      "$indent# The budgets count from the register whose clock arrival lies nearest the mean of the" \
      "$indent# level's registers (macros and clock gates left out) at the $corner corner ($kit_corner)." \
      "${indent}set $variable \[list -clock $name -reference_pin \[get_pins {$reference}\]\]"
    continue
  }
  lappend out $line
}
if {$sources != 1 || $calls != 1} {
  error "$signoff_sdc sources the SDC procedures $sources times and calls at_mean_arrival $calls times, not once each"
}
lappend out {*}$rules

set channel [open $::env(OUT_SDC) w]
puts $channel [join $out \n]
close $channel
puts "WROTE $::env(OUT_SDC): reference $reference, max transition [number $max_transition],\
  [dict size $port_limits] output capacitance limits"
