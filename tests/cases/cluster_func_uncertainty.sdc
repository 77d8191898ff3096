# The functional constraints with 300 ps of setup uncertainty, which no path of the
# cluster meets. The flat timing check must refuse it.
source sdc/cluster_func.sdc
set_clock_uncertainty -setup 300 [get_clocks clk]
