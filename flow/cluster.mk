# CLUSTER TOP

CLUSTER_DIR := $(BUILD)/cluster
CLUSTER_THREADS := 4
CLUSTER_UNITS := clock_gate dfa_cluster dfa_column_tap dfa_credit_collector dfa_credit_forward \
  dfa_ingress dfa_match_station dfa_pass_station dfa_reset_stage
CLUSTER_RTL := $(call grade_rtl,rtl/dfa_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(CLUSTER_UNITS))))
CLUSTER_FUNC_SDC := sdc/cluster$(GRADE_LEVEL)_func.sdc
CLUSTER_SCAN_SDC := $(call level_sdc,cluster,scan_shift)

# Floorplan figures in um; the spine height is checked against the global route's wires per cut.
CLUSTER_EDGE_MARGIN ?= 4
CLUSTER_COLUMN_CHANNEL ?= 4
CLUSTER_SPINE_HEIGHT ?= 24
CLUSTER_PLACE_DENSITY ?= 0.6
# Most that a clock branch's mean arrival may stray from its column's target, in ps; sign-off's
# window for registers on port paths is 5% of the period either side of the mean.
CLUSTER_BRANCH_WINDOW ?= 25
# How far ahead of the top registers' mean the registers behind the west, east credit and reset
# inputs are clocked, and how far after it the pass-through line with the egress, in ps at the
# slow corner. Sign-off's window for registers on port paths is 5% of the period (55.5 ps at
# 900 MHz, 50 ps at 1 GHz).
CLUSTER_EARLY_PORT_REGISTERS ?= 40
CLUSTER_LATE_PORT_REGISTERS ?= 0

.PHONY: cluster cluster-synth cluster-place cluster-congestion cluster-pictures cluster-standin

cluster: cluster-place cluster-congestion cluster-pictures
cluster-synth: $(CLUSTER_DIR)/synth/netlist.v
cluster-place: $(CLUSTER_DIR)/5_place.odb
cluster-congestion: $(CLUSTER_DIR)/6_cuts.rpt
cluster-pictures: $(CLUSTER_DIR)/1_floorplan.png $(CLUSTER_DIR)/5_place.png
cluster-standin: $(CLUSTER_DIR)/standin/dfa_engine.lef

# ENGINE VIEWS
# The engine's own abstract and slow view once its flow has written them, else a stand-in from the
# planned outline. ENGINE_VIEW_SOURCE=engine builds the engine first. The folder is named here
# because engine.mk is read after this file.
CLUSTER_ENGINE_VIEWS := $(BUILD)/engine/views
ENGINE_VIEW_SOURCE ?= $(if $(wildcard $(CLUSTER_ENGINE_VIEWS)/dfa_engine.lef),engine,standin)
# The engine's own views are followed by their content stamps, so that a cluster target never
# starts the engine's flow.
ifeq ($(ENGINE_VIEW_SOURCE),engine)
CLUSTER_ENGINE_LEF := $(CLUSTER_ENGINE_VIEWS)/dfa_engine.lef
CLUSTER_ENGINE_LIB := $(CLUSTER_ENGINE_VIEWS)/dfa_engine_slow.lib
CLUSTER_ENGINE_CLOCK := $(CLUSTER_ENGINE_VIEWS)/dfa_engine_slow.clock
engine_view = $(call stamp,$(1))
else
CLUSTER_ENGINE_LEF := $(CLUSTER_DIR)/standin/dfa_engine.lef
CLUSTER_ENGINE_LIB := $(CLUSTER_DIR)/standin/dfa_engine_slow.lib
# The stand-in has no clock tree paths, so the top's tree needs the engine's own views.
CLUSTER_ENGINE_CLOCK := $(CLUSTER_ENGINE_VIEWS)/dfa_engine_slow.clock
engine_view = $(1)
endif

$(CLUSTER_DIR)/standin/dfa_engine.lef $(CLUSTER_DIR)/standin/dfa_engine_slow.lib &: \
    $(call stamp,flow/cluster/engine_standin.tcl)
	tclsh flow/cluster/engine_standin.tcl $(CLUSTER_DIR)/standin

# SYNTHESIS
# The engine is a hardened instance: its RTL stays out and its Liberty cell stands in its place.
$(CLUSTER_DIR)/synth/netlist.v: $(call stamp,$(CLUSTER_RTL) $(CLUSTER_FUNC_SDC) tools/synth.tcl) \
    $(call engine_view,$(CLUSTER_ENGINE_LIB))
	@mkdir -p $(@D)
	SYNTH_TOP=dfa_cluster SYNTH_RTL="$(CLUSTER_RTL)" SYNTH_LIBS="$(SLOW_LIBS) $(CLUSTER_ENGINE_LIB)" \
	  SYNTH_SDC=$(CLUSTER_FUNC_SDC) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(@D) THREADS=$(CLUSTER_THREADS) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# PIN PLAN
# The 1 GHz grade keeps the 900 MHz grade's pins, from a plan written from that grade's routed
# cluster; the 900 MHz grade places its own.
CLUSTER_PIN_PLAN := $(if $(GRADE_LEVEL),flow/cluster/pin_plan.tcl)

.PHONY: pin-plan
pin-plan: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/pin_plan.py)
	@test -z "$(GRADE_LEVEL)" || { echo "the pin plan comes from the 900 MHz grade"; exit 1; }
	python3 flow/cluster/pin_plan.py $(CLUSTER_DIR)/final.def --out flow/cluster/pin_plan.tcl

# LAYOUT STAGES
CLUSTER_ENV = THREADS=$(CLUSTER_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CLUSTER_OUT=$(CLUSTER_DIR) \
  CELL_LEFS="$(CELL_LEFS)" LIBERTY="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" \
  ENGINE_LEF=$(CLUSTER_ENGINE_LEF) ENGINE_LIB=$(CLUSTER_ENGINE_LIB) \
  CLUSTER_NETLIST=$(CLUSTER_DIR)/synth/netlist.v CLUSTER_SDC=$(CLUSTER_FUNC_SDC) CLUSTER_SCAN_SDC=$(CLUSTER_SCAN_SDC) \
  EDGE_MARGIN=$(CLUSTER_EDGE_MARGIN) COLUMN_CHANNEL=$(CLUSTER_COLUMN_CHANNEL) \
  SPINE_HEIGHT=$(CLUSTER_SPINE_HEIGHT) PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY) BRANCH_WINDOW=$(CLUSTER_BRANCH_WINDOW) \
  EARLY_PORT_REGISTERS=$(CLUSTER_EARLY_PORT_REGISTERS) LATE_PORT_REGISTERS=$(CLUSTER_LATE_PORT_REGISTERS) \
  PIN_PLAN=$(CLUSTER_PIN_PLAN)
CLUSTER_COMMON = $(call stamp,flow/cluster/setup.tcl flow/cluster/stations.tcl flow/common/spares.tcl $(CLUSTER_FUNC_SDC) \
  $(CLUSTER_PIN_PLAN)) $(call engine_view,$(CLUSTER_ENGINE_LEF))

# cluster_stage: stage name, previous stage or netlist, script, further inputs
define cluster_stage
$(CLUSTER_DIR)/$(1).odb: $(2) $$(call stamp,flow/cluster/$(3).tcl $(4)) $$(CLUSTER_COMMON)
	@mkdir -p $(CLUSTER_DIR)/logs
	$$(CLUSTER_ENV) $$(PNR_CMD) flow/cluster/$(3).tcl > $(CLUSTER_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call cluster_stage,1_floorplan,$(CLUSTER_DIR)/synth/netlist.v,floorplan,flow/common/check_supplies.tcl))
$(eval $(call cluster_stage,2_scan_swap,$(CLUSTER_DIR)/1_floorplan.odb,scan_swap,flow/common/scan_swap.tcl))
$(eval $(call cluster_stage,3_scan_stitch,$(CLUSTER_DIR)/2_scan_swap.odb,scan_stitch))
$(eval $(call cluster_stage,4_global_place,$(CLUSTER_DIR)/3_scan_stitch.odb,global_place))
$(eval $(call cluster_stage,5_place,$(CLUSTER_DIR)/4_global_place.odb,place,flow/common/check_supplies.tcl))

# CONGESTION
$(CLUSTER_DIR)/6_cuts.rpt: $(CLUSTER_DIR)/5_place.odb $(call stamp,flow/cluster/congestion.tcl) $(CLUSTER_COMMON)
	$(CLUSTER_ENV) $(PNR_CMD) flow/cluster/congestion.tcl > $(CLUSTER_DIR)/logs/6_congestion.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/logs/6_congestion.log; exit 1; }

# PICTURES
$(CLUSTER_DIR)/%.png: $(CLUSTER_DIR)/%.odb $(call stamp,flow/cluster/picture.tcl)
	$(CLUSTER_ENV) STAGE=$* $(VIEW_CMD) flow/cluster/picture.tcl > $(CLUSTER_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/logs/picture_$*.log; exit 1; }

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one. Until the
# engine flow writes its fast view, a renamed copy of the slow one stands in for it.
CLUSTER_FAST_LIBS := $(subst _SS_,_FF_,$(call kit_libs,RVT LVT))
CLUSTER_ENGINE_FAST_VIEW := $(CLUSTER_ENGINE_VIEWS)/dfa_engine_fast.lib
CLUSTER_ENGINE_FAST_LIB := $(if $(wildcard $(CLUSTER_ENGINE_FAST_VIEW)),$(CLUSTER_ENGINE_FAST_VIEW),$(CLUSTER_DIR)/corners/dfa_engine_fast.lib)
CLUSTER_CORNERS = CORNERS="slow fast" LIBERTY_SLOW="$(SLOW_LIBS)" LIBERTY_FAST="$(CLUSTER_FAST_LIBS)" \
  ENGINE_LIB_SLOW=$(CLUSTER_ENGINE_LIB) ENGINE_LIB_FAST=$(CLUSTER_ENGINE_FAST_LIB) ENGINE_CLOCK_SLOW=$(CLUSTER_ENGINE_CLOCK)

$(CLUSTER_DIR)/corners/dfa_engine_fast.lib: $(call engine_view,$(CLUSTER_ENGINE_LIB))
	@mkdir -p $(@D)
	sed -E 's/^(\s*library\s*\(\s*)dfa_engine_slow/\1dfa_engine_fast/' $< > $@
	grep -q 'library *( *dfa_engine_fast' $@

# cluster_corner_stage: as cluster_stage, with both corners loaded
define cluster_corner_stage
$(CLUSTER_DIR)/$(1).odb: $(2) $(call engine_view,$(CLUSTER_ENGINE_FAST_LIB)) $$(call stamp,flow/cluster/$(3).tcl $(4)) $$(CLUSTER_COMMON)
	@mkdir -p $(CLUSTER_DIR)/logs
	$$(CLUSTER_ENV) $$(CLUSTER_CORNERS) $$(PNR_CMD) flow/cluster/$(3).tcl > $(CLUSTER_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

# CLOCK TREE AND REPAIR
$(eval $(call cluster_corner_stage,7_tree,$(CLUSTER_DIR)/5_place.odb,clock_tree,$(CLUSTER_ENGINE_CLOCK)))
$(eval $(call cluster_corner_stage,8_repair,$(CLUSTER_DIR)/7_tree.odb,tree_repair,flow/common/check_supplies.tcl \
  flow/common/scan_reorder.tcl $(CLUSTER_SCAN_SDC)))

# ROUTING
$(eval $(call cluster_corner_stage,9_global_route,$(CLUSTER_DIR)/8_repair.odb,global_route,\
  flow/common/global_route.tcl flow/common/check_supplies.tcl))
$(eval $(call cluster_corner_stage,10_detail_route,$(CLUSTER_DIR)/9_global_route.odb,detail_route,flow/common/detail_route.tcl))

# FILL AND FINAL DATABASE
$(eval $(call cluster_corner_stage,final,$(CLUSTER_DIR)/10_detail_route.odb,fill,flow/common/fill.tcl flow/common/check_supplies.tcl))

# GDS
# The DEF is streamed with the platform's layer map, the cells kept as instances, and the kit's
# cell layouts and each engine's own layout are merged in under their names.
CLUSTER_KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
CLUSTER_ENGINE_GDS := $(BUILD)/engine/final.gds

$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/gds_merge.py $(CLUSTER_ENGINE_GDS))
	klayout -zz -r flow/cluster/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CLUSTER_ENGINE_LEF)" \
	  -rd def_file=$(CLUSTER_DIR)/final.def -rd top=dfa_cluster -rd cell_gds="$(CLUSTER_KIT_GDS)" \
	  -rd block_gds=$(CLUSTER_ENGINE_GDS) -rd allow_empty='$(GRADE_SRAM_BLACK_BOXES)' -rd out=$@ \
	  > $(CLUSTER_DIR)/logs/gds.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/gds.log; rm -f $@; exit 1; }

# FINAL REPORTS
# Routed timing of each mode at the slow and fast corners, from extracted parasitics.
CLUSTER_SDC_func := $(CLUSTER_FUNC_SDC)
CLUSTER_SDC_scan_shift := $(CLUSTER_SCAN_SDC)

$(CLUSTER_DIR)/reports/final_%.log: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/final_report.tcl $(CLUSTER_SCAN_SDC)) \
    $(CLUSTER_COMMON)
	@mkdir -p $(@D)
	$(CLUSTER_ENV) $(CLUSTER_CORNERS) CLUSTER_SDC=$(CLUSTER_SDC_$*) REPORT_MODE=$* \
	  $(PNR_CMD) flow/cluster/final_report.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# BUS PLAN
# Stations, repeaters, wire by layer, feedthroughs and the worst path of each bus of the top, from
# the routed database with extracted parasitics in func mode.
$(CLUSTER_DIR)/reports/bus_plan.txt: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/bus_report.tcl) $(CLUSTER_COMMON)
	@mkdir -p $(@D) $(CLUSTER_DIR)/logs
	$(CLUSTER_ENV) $(CLUSTER_CORNERS) BUS_REPORT=$@.tmp $(PNR_CMD) flow/cluster/bus_report.tcl \
	  > $(CLUSTER_DIR)/logs/bus_plan.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/bus_plan.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: bus-plan
bus-plan: $(CLUSTER_DIR)/reports/bus_plan.txt
	@cat $<

# ROUTED PICTURE
$(CLUSTER_DIR)/cluster_routed.png: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/picture.tcl)
	$(CLUSTER_ENV) STAGE=final PICTURE=$@ $(VIEW_CMD) flow/cluster/picture.tcl > $(CLUSTER_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/logs/picture_final.log; exit 1; }

# SUPPLY BUMPS
# The feed points of the sign-off drop analysis, as a [power] table. The pitch is in um.
CLUSTER_BUMP_PITCH ?= 40
CLUSTER_BUMP_PAD ?= 16

$(CLUSTER_DIR)/power_sources.toml: $(CLUSTER_DIR)/final.odb $(call stamp,flow/cluster/bumps.tcl)
	$(CLUSTER_ENV) BUMP_PITCH=$(CLUSTER_BUMP_PITCH) BUMP_PAD=$(CLUSTER_BUMP_PAD) BUMP_FILE=$@ $(PNR_CMD) flow/cluster/bumps.tcl \
	  > $(CLUSTER_DIR)/logs/bumps.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/bumps.log; rm -f $@; exit 1; }

cluster-bumps: $(CLUSTER_DIR)/power_sources.toml
	@cat $<

.PHONY: cluster-route cluster-gds cluster-reports cluster-bumps
cluster-route: $(CLUSTER_DIR)/final.odb
cluster-gds: $(CLUSTER_DIR)/final.gds
cluster-reports: $(CLUSTER_DIR)/reports/final_func.log $(CLUSTER_DIR)/reports/final_scan_shift.log
cluster: cluster-route cluster-gds cluster-reports $(CLUSTER_DIR)/cluster_routed.png
