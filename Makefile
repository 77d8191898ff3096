SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS := 6
BUILD := build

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
