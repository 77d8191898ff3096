TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

THREADS ?= 6

# SYNTHESIS
SYNTH_CMD = gatesyn $(TOOLS_DIR)synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl. --no-guess turns a dropped or guessed item, such as a
# constraint that matches nothing, into an error.
PNR_CMD = PNR_HOOKS=$(TOOLS_DIR)laypnr_hooks.tcl laypnr --no-guess -exit
PNR_VERSION_CMD = laypnr --version

# EXTRACTION
# The router's own extraction (LPN) reads the cluster's clock trunk about 6 ps faster
# than sign-off's (the root and east trunk buffers at 76.2 and 49.1 ps against 82.3 and
# 54.1 ps), since it is another engine with its own via resistances and coupling. The
# parasitics that the timing views and the hand-off are written from therefore come from
# the open timer's extraction, as sign-off's do; its SPEF equals sign-off's line for line.
EXTRACT_CMD = openroad -exit -no_init

# HAND-OFF CONSTRAINTS
# The router's own mean-arrival procedures picked other reference registers than sign-off's
# on the same netlist, parasitics and libraries, so the hand-off SDCs are resolved and
# checked in the open timer, which sign-off's timing sessions run.
HANDOFF_STA_CMD = openroad -no_splash -no_init -exit

# PICTURES
# The router draws no pictures, so the open layout viewer renders a DEF.
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
# Highlighting nets and cells needs the viewer's GUI session, offscreen; such a script
# ends with its own exit, and one that hangs is stopped after ten minutes.
VIEW_GUI_CMD = QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init

# SIMULATION
SIM_CMD = poppy sim

# EQUIVALENCE
EQ_CMD = eqcheck --config
