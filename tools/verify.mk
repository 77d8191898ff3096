# VERIFICATION COMMANDS
# The project's own checks in verify/ name these commands only.

# Netlists run in four states from X, with the cell models' timing left out.
VERIFY_NETLIST_SIM_CMD = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify

# The RTL testbench.
VERIFY_BENCH_SIM_CMD = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

# Timing sessions and level views take OpenROAD's Tcl in the router, without the flow's hooks.
VERIFY_PNR_CMD = laypnr -exit

# A macro for the testbench runs, such as the testbench that the probes bind into.
VERIFY_SIM_DEFINE = +define+$(1)
