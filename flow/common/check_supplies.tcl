# SUPPLY CONNECTIONS
# Every supply pin must sit on a supply net, and each supply net must form one grid.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  if {[$net getSigType] ni {POWER GROUND}} continue
  check_power_grid -net [$net getName] {*}$::supply_check_options
}
