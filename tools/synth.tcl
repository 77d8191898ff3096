set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
# Registers keep their names and polarity, and equal or constant ones stay, so that
# the RTL check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages

# RESULTS
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
