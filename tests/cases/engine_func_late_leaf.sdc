# The engine's functional constraints with the leaf clock buffer of the match_valid register
# given 150 ps of delay, about 100 ps more than its own. The clock check must find the
# register outside the window.
source sdc/engine_func.sdc
set register [lindex [get_fanin -to [get_ports match_valid] -startpoints_only -only_cells] 0]
set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock"]]
set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set_assigned_delay -cell -from [get_pins -of_objects $leaf -filter "direction == input"] \
  -to [get_pins -of_objects $leaf -filter "direction == output"] 150
