SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS := 6

# SPEED GRADES AND DERIVATIVES
# The 900 MHz grade builds in build/, the 1 GHz grade (GRADE=1g) in build/1g and the 2K
# derivative (GRADE=2k) in build/2k, from the same flow with their own constraints, RTL and
# sign-off levels. GRADE_LEVEL is the suffix of the grade's level names
# (signoff/engine_1g.toml) and of its constraint files. GRADE_SRAMS names the SRAM masters
# of the grade's engine.
GRADE ?= 900m
ifeq ($(GRADE),900m)
BUILD := build
GRADE_LEVEL :=
GRADE_PERIOD_PS := 1111
GRADE_PERIOD_NS := 1.111
else ifeq ($(GRADE),1g)
BUILD := build/1g
GRADE_LEVEL := _1g
GRADE_PERIOD_PS := 1000
GRADE_PERIOD_NS := 1.000
else ifeq ($(GRADE),2k)
BUILD := build/2k
GRADE_LEVEL := _2k
GRADE_PERIOD_PS := 1111
GRADE_PERIOD_NS := 1.111
else
$(error GRADE is 900m, 1g or 2k, not $(GRADE))
endif
GRADE_SRAMS := fakeram_256x128 $(if $(filter 2k,$(GRADE)),fakeram7_256x256)
# The kit's SRAMs have no layout, so the GDS steps leave them as black boxes by this pattern.
GRADE_SRAM_BLACK_BOXES := fakeram_.*$(if $(filter 2k,$(GRADE)),|fakeram7_.*)

# level_sdc: level, mode. The functional constraints are the grade's own. Scan shift runs
# at 100 MHz in every grade and shares the 900 MHz grade's constraints, but for the levels
# in GRADE_SCAN_LEVELS, whose SRAMs differ.
GRADE_SCAN_LEVELS := $(if $(filter 2k,$(GRADE)),engine)
level_sdc = sdc/$(1)$(if $(or $(filter func,$(2)),$(filter $(1),$(GRADE_SCAN_LEVELS))),$(GRADE_LEVEL))_$(2).sdc

# The grade's RTL: the 900 MHz grade's frozen sources in rtl/, where the grade's folder
# (rtl_1g/, rtl_2k/) holds no file of the same name.
GRADE_RTL_DIR := $(if $(GRADE_LEVEL),rtl$(GRADE_LEVEL))
grade_rtl = $(foreach file,$(1),$(if $(and $(GRADE_RTL_DIR),$(wildcard $(GRADE_RTL_DIR)/$(notdir $(file)))),\
  $(GRADE_RTL_DIR)/$(notdir $(file)),$(file)))

include tools/tools.mk

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

kit_libs = $(foreach vt,$(1),\
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Slow corner, RVT and LVT. The SRAMs' typical views come last.
SLOW_LIBS := $(call kit_libs,RVT LVT) $(foreach sram,$(GRADE_SRAMS),$(KIT_LIB)/$(sram).lib)
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach sram,$(GRADE_SRAMS),$(KIT_LEF)/$(sram).lef)

# DFFHQx4 has no scan twin, and the sub-unit drive cells are barred as in the kit's flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# CONTENT STAMPS
# A stamp is rewritten only when its file's content changes, so make compares
# content instead of dates.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ || sha1sum $* > $@

FORCE:

comma := ,
empty :=
space := $(empty) $(empty)
.PHONY: FORCE all

include $(sort $(wildcard flow/*.mk))
include tools/equivalence.mk

all: engine
