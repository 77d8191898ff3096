SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS := 6

# SPEED GRADES
# The 900 MHz grade builds in build/, the 1 GHz grade (GRADE=1g) in build/1g, from the
# same flow with its own constraints, RTL and sign-off levels. GRADE_LEVEL is the suffix
# of the grade's level names (signoff/engine_1g.toml) and of its constraint files.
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
else
$(error GRADE is 900m or 1g, not $(GRADE))
endif

# level_sdc: level, mode. The functional constraints are the grade's own; scan shift runs
# at 100 MHz in both grades and shares its constraints.
level_sdc = sdc/$(1)$(if $(filter func,$(2)),$(GRADE_LEVEL))_$(2).sdc

# The grade's RTL: the 900 MHz grade's frozen sources in rtl/, where rtl_1g/ holds no file
# of the same name.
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

# Slow corner, RVT and LVT. The SRAM's typical view comes last.
SLOW_LIBS := $(call kit_libs,RVT LVT) $(KIT_LIB)/fakeram_256x128.lib
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/fakeram_256x128.lef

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
