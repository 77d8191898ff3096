# CLUSTER TOP

CLUSTER_DIR := $(BUILD)/cluster
CLUSTER_THREADS := 4
CLUSTER_UNITS := clock_gate dfa_cluster dfa_column_tap dfa_credit_collector dfa_credit_forward \
  dfa_ingress dfa_match_station dfa_pass_station dfa_reset_stage
CLUSTER_RTL := rtl/dfa_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(CLUSTER_UNITS)))
CLUSTER_FUNC_SDC := sdc/cluster_func.sdc
CLUSTER_SCAN_SDC := sdc/cluster_scan_shift.sdc

# Floorplan figures in um; the spine height is checked against the global route's wires per cut.
CLUSTER_EDGE_MARGIN ?= 4
CLUSTER_COLUMN_CHANNEL ?= 4
CLUSTER_SPINE_HEIGHT ?= 24
CLUSTER_PLACE_DENSITY ?= 0.6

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
ifeq ($(ENGINE_VIEW_SOURCE),engine)
CLUSTER_ENGINE_LEF := $(CLUSTER_ENGINE_VIEWS)/dfa_engine.lef
CLUSTER_ENGINE_LIB := $(CLUSTER_ENGINE_VIEWS)/dfa_engine_slow.lib
else
CLUSTER_ENGINE_LEF := $(CLUSTER_DIR)/standin/dfa_engine.lef
CLUSTER_ENGINE_LIB := $(CLUSTER_DIR)/standin/dfa_engine_slow.lib
endif

$(CLUSTER_DIR)/standin/dfa_engine.lef $(CLUSTER_DIR)/standin/dfa_engine_slow.lib &: \
    $(call stamp,flow/cluster/engine_standin.tcl)
	tclsh flow/cluster/engine_standin.tcl $(CLUSTER_DIR)/standin

# SYNTHESIS
# The engine is a hardened instance: its RTL stays out and its Liberty cell stands in its place.
$(CLUSTER_DIR)/synth/netlist.v: $(call stamp,$(CLUSTER_RTL) $(CLUSTER_FUNC_SDC) tools/synth.tcl) \
    $(CLUSTER_ENGINE_LIB)
	@mkdir -p $(@D)
	SYNTH_TOP=dfa_cluster SYNTH_RTL="$(CLUSTER_RTL)" SYNTH_LIBS="$(SLOW_LIBS) $(CLUSTER_ENGINE_LIB)" \
	  SYNTH_SDC=$(CLUSTER_FUNC_SDC) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(@D) THREADS=$(CLUSTER_THREADS) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# LAYOUT STAGES
CLUSTER_ENV = THREADS=$(CLUSTER_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CLUSTER_OUT=$(CLUSTER_DIR) \
  CELL_LEFS="$(CELL_LEFS)" LIBERTY="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" \
  ENGINE_LEF=$(CLUSTER_ENGINE_LEF) ENGINE_LIB=$(CLUSTER_ENGINE_LIB) \
  CLUSTER_NETLIST=$(CLUSTER_DIR)/synth/netlist.v CLUSTER_SDC=$(CLUSTER_FUNC_SDC) \
  EDGE_MARGIN=$(CLUSTER_EDGE_MARGIN) COLUMN_CHANNEL=$(CLUSTER_COLUMN_CHANNEL) \
  SPINE_HEIGHT=$(CLUSTER_SPINE_HEIGHT) PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY)
CLUSTER_COMMON = $(call stamp,flow/cluster/setup.tcl $(CLUSTER_FUNC_SDC)) $(CLUSTER_ENGINE_LEF)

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
