set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

# TOOL HOOKS
# stage_checks names the checks by which a stage ends, where the tool has them.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
} else {
  proc stage_checks {args} {}
  proc stage_note {args} {}
}
source $::env(FLOW_DIR)/common/spares.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
# With CORNERS set, each corner reads its own list, LIBERTY_<CORNER>.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
set_dont_use $::env(DONT_USE)

# CONSTRAINTS
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROUTING LAYERS
# The engine routes on M1 to M6 only; M7 above it belongs to the top.
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal M2-M6 -clock M2-M6
}
