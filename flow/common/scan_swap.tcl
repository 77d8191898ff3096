set db [ord::get_db]
set enable_term [$block findBTerm $scan_enable]
if {$enable_term eq "NULL"} {
  error "no port $scan_enable"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_term connect $enable_net
}

# SWAP
# The twin keeps the flop's name and nets, and SE joins the scan enable. SI stays
# open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_regexp $master_name]} continue
  if {![string match $scan_instances $name]} continue
  set twin_name [regsub $scan_flop_regexp $master_name $scan_twin_name]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name: no scan twin $twin_name for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# LEFTOVER FLOPS
# Any flop that is not a scan flop now would be left out of the chains.
set plain {}
foreach inst [$block getInsts] {
  if {![string match $scan_instances [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_plain_regexp $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "SCAN swapped $swapped flops to scan flops"
