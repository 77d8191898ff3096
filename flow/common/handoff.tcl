set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set design $::env(DESIGN)
if {[$block getName] ne $design} {
  error "$::env(IN_DB) holds [$block getName], not $design"
}
set out $::env(OUT_DIR)

# ABSTRACT
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# NETLIST
# Fill and tap cells have no signal pin and stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "netlist leaves out [join $physical {, }]"
write_verilog -remove_cells $physical $out/$design.v
