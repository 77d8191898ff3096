set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set sdc $::env(SDC)
set result $::env(RESULT)
file delete $result

# HAND-OFF TEXT
# A hand-off SDC must stand alone: it reads no file, names no absolute path and no
# environment, and calls none of sign-off's procedures.
if {$::env(KIND) eq "handoff"} {
  set channel [open $sdc r]
  set number 0
  set faults {}
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    regsub -all {\[get_(pins|ports|cells|nets|clocks|lib_cells)\s+\{[^\}]*\}\]} $line {} bare
    if {[regexp {\m(source|read_sdc|include|open|exec|load|package|glob|file|at_mean_arrival|mean_clock_arrival)\M} $bare -> word]} {
      lappend faults "line $number calls $word"
    }
    if {[regexp {(^|[\s\{\["'])(/|~)} $bare]} {
      lappend faults "line $number names an absolute path"
    }
    if {[regexp {env\(} $bare]} {
      lappend faults "line $number reads the environment"
    }
    if {[regexp {\.(sdc|tcl|lib|gz|spef|v|lef|def|odb)\M} $bare -> extension]} {
      lappend faults "line $number names a .$extension file"
    }
  }
  close $channel
  if {[llength $faults]} {
    error "$sdc does not stand alone: [join $faults {, }]"
  }
}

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

# CONSTRAINTS
# Only the sign-off constraints need the tree flag, for their SDC procedures. The session then
# propagates every clock and times on-chip variation, as sign-off does, and reads the
# parasitics again because an arrival asked for inside the SDC freezes each net's model.
if {$::env(KIND) eq "signoff"} {
  set ::clock_tree_built 1
}
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# WORST SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set channel [open $result w]
puts $channel [format "setup %.4f hold %.4f" $setup $hold]
close $channel
puts [format "SLACK %s %s: setup %.4f ps, hold %.4f ps" $::env(KIND) $sdc $setup $hold]
