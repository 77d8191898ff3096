TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

THREADS ?= 6

# SYNTHESIS
SYNTH_CMD = gatesyn $(TOOLS_DIR)synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl. --no-guess turns a dropped or guessed item, such as a
# constraint that matches nothing, into an error.
PNR_CMD = PNR_HOOKS=$(TOOLS_DIR)laypnr_hooks.tcl laypnr --no-guess -exit
PNR_VERSION_CMD = laypnr --version

# PICTURES
# The router draws no pictures, so the open layout viewer renders a DEF.
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# SIMULATION
SIM_CMD = poppy sim

# EQUIVALENCE
EQ_CMD = eqcheck --config
