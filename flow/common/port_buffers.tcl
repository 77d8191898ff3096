# PORT BUFFERS
# Every input that switches must drive a single buffer, so that the top sees one
# known load. Ports in port_buffer_skip (the clock, constant enables) are left alone.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $port_buffer_skip} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![regexp $port_buffer_regexp [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
    incr port_buffers
  }

  # Later repairs may size the buffer but must keep it, or a timing repair can
  # move the port's loads back onto the port.
  set buffer [[lindex [$net getITerms] 0] getInst]
  set_dont_touch [get_cells [$buffer getName]]
}
puts "PORTS $port_buffers input buffers added"
