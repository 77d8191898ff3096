# ENGINE PARTITION

ENGINE_DIR := $(BUILD)/engine
ENGINE_SYNTH_DIR := $(BUILD)/synth/engine
# The engine's sources, package first, as the grade's design description lists them.
ENGINE_DESIGN := designs/engine$(GRADE_LEVEL).json
ifndef ENGINE_RTL
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ENGINE_DESIGN)"))["files"]))')
endif
ifeq ($(strip $(ENGINE_RTL)),)
$(error $(ENGINE_DESIGN) gives no engine sources)
endif
ENGINE_FUNC_SDC := sdc/engine$(GRADE_LEVEL)_func.sdc
ENGINE_VIEWS := $(ENGINE_DIR)/views

.PHONY: engine engine-synth engine-place engine-route engine-gds engine-views engine-picture engine-reports

engine: engine-gds engine-views engine-picture engine-reports
engine-synth: $(ENGINE_SYNTH_DIR)/netlist.v
engine-place: $(ENGINE_DIR)/9_place.odb
engine-route: $(ENGINE_DIR)/final.odb
engine-gds: $(ENGINE_DIR)/final.gds
engine-reports: $(ENGINE_DIR)/reports/final_func.log $(ENGINE_DIR)/reports/final_scan_shift.log
engine-views: $(ENGINE_VIEWS)/dfa_engine.lef $(ENGINE_VIEWS)/dfa_engine_slow.lib \
  $(ENGINE_VIEWS)/dfa_engine_typical.lib $(ENGINE_VIEWS)/dfa_engine_fast.lib $(ENGINE_VIEWS)/dfa_engine_slow.clock
engine-picture: $(ENGINE_DIR)/engine_placed.png $(ENGINE_DIR)/engine_tree.png $(ENGINE_DIR)/engine_routed.png

# SYNTHESIS
$(ENGINE_SYNTH_DIR)/netlist.v: $(call stamp,$(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=dfa_engine SYNTH_RTL="$(ENGINE_RTL)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=$(ENGINE_FUNC_SDC) \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# LAYOUT STAGES
ENGINE_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DESIGN=dfa_engine \
  CELL_LEFS="$(CELL_LEFS)" LIBERTY="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" \
  SDC=$(ENGINE_FUNC_SDC) RESULTS=$(ENGINE_DIR)
ENGINE_COMMON = $(call stamp,flow/common/open.tcl flow/common/save.tcl flow/common/spares.tcl $(ENGINE_FUNC_SDC))

# engine_stage: stage name, previous database, script, further inputs, further settings
define engine_stage
$(ENGINE_DIR)/$(1).odb: $(2) $$(call stamp,flow/engine/$(3).tcl $(4)) $$(ENGINE_COMMON)
	@mkdir -p $(ENGINE_DIR)/logs
	$$(ENGINE_ENV) $(5) IN_DB=$(filter %.odb,$(2)) NETLIST=$(filter %.v,$(2)) STAGE=$(1) \
	  $$(PNR_CMD) flow/engine/$(3).tcl > $(ENGINE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

# The later grades keep the 900 MHz grade's outline; the 900 MHz grade sizes it from its cells.
# In the 2K derivative the wider pointer table leaves 16.47 um of that width to the channels:
# 152 sites to the compare channel and the rest to the decode channel, each over the smaller
# minimum that its taps allow.
ENGINE_DIE_HEIGHT := $(if $(GRADE_LEVEL),153.63)
ENGINE_DIE_WIDTH := $(if $(GRADE_LEVEL),85.32)
ENGINE_COMPARE_CHANNEL := $(if $(filter 2k,$(GRADE)),8.208)
ENGINE_MIN_CHANNEL := $(if $(filter 2k,$(GRADE)),4.0)
# The derivative's starting utilization follows from its outline and cells, so the floorplan
# check holds it to the plan's figure.
ENGINE_START_UTILIZATION := $(if $(filter 2k,$(GRADE)),65.8)
$(eval $(call engine_stage,1_floorplan,$(ENGINE_SYNTH_DIR)/netlist.v,floorplan,,\
  DIE_HEIGHT=$(ENGINE_DIE_HEIGHT) DIE_WIDTH=$(ENGINE_DIE_WIDTH)))
$(eval $(call engine_stage,2_macros,$(ENGINE_DIR)/1_floorplan.odb,macros,,\
  COMPARE_CHANNEL=$(ENGINE_COMPARE_CHANNEL) MIN_CHANNEL=$(ENGINE_MIN_CHANNEL)))
$(eval $(call engine_stage,3_pins,$(ENGINE_DIR)/2_macros.odb,pins))
$(eval $(call engine_stage,4_taps,$(ENGINE_DIR)/3_pins.odb,taps))
$(eval $(call engine_stage,5_grid,$(ENGINE_DIR)/4_taps.odb,grid,flow/common/check_supplies.tcl))
$(eval $(call engine_stage,6_scan,$(ENGINE_DIR)/5_grid.odb,scan_swap,flow/common/scan_swap.tcl))
$(eval $(call engine_stage,7_global,$(ENGINE_DIR)/6_scan.odb,global_place))
$(eval $(call engine_stage,8_stitch,$(ENGINE_DIR)/7_global.odb,scan_stitch,flow/common/scan_stitch.tcl))
$(eval $(call engine_stage,9_place,$(ENGINE_DIR)/8_stitch.odb,place,flow/common/check_supplies.tcl))

# CORNERS
# From the clock tree on, repair sees the slow and the fast corner at once. The SRAMs
# have only their typical views, which serve at every corner. The timer refuses a
# library name twice in one session, so the fast corner reads renamed copies of them.
SRAM_FAST_LIB := $(foreach sram,$(GRADE_SRAMS),$(ENGINE_DIR)/corners/$(sram)_fast.lib)
FAST_LIBS := $(subst _SS_,_FF_,$(call kit_libs,RVT LVT)) $(SRAM_FAST_LIB)
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
$(foreach lib,$(filter-out $(SRAM_FAST_LIB),$(FAST_LIBS)) $(TYPICAL_LIBS),\
  $(if $(wildcard $(lib)),,$(error no Liberty file $(lib))))
ENGINE_CORNERS := CORNERS="slow fast" LIBERTY_SLOW="$(SLOW_LIBS)" LIBERTY_FAST="$(FAST_LIBS)"

$(SRAM_FAST_LIB): $(ENGINE_DIR)/corners/%_fast.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed -E 's/^(\s*library\s*\(\s*)([A-Za-z0-9_]+)/\1\2_fast/' $< > $@
	grep -q 'library *( *$*_fast' $@

$(eval $(call engine_stage,10_tree,$(ENGINE_DIR)/9_place.odb $(SRAM_FAST_LIB),clock_tree,\
  flow/common/clock_tree.tcl,$(ENGINE_CORNERS)))
$(eval $(call engine_stage,11_repair,$(ENGINE_DIR)/10_tree.odb $(SRAM_FAST_LIB),tree_repair,\
  flow/common/scan_reorder.tcl flow/common/port_buffers.tcl flow/common/check_supplies.tcl,$(ENGINE_CORNERS)))
$(eval $(call engine_stage,12_global_route,$(ENGINE_DIR)/11_repair.odb $(SRAM_FAST_LIB),global_route,\
  flow/common/global_route.tcl flow/common/check_supplies.tcl,$(ENGINE_CORNERS)))
$(eval $(call engine_stage,13_detail_route,$(ENGINE_DIR)/12_global_route.odb $(SRAM_FAST_LIB),detail_route,\
  flow/common/detail_route.tcl,$(ENGINE_CORNERS)))
$(eval $(call engine_stage,final,$(ENGINE_DIR)/13_detail_route.odb $(SRAM_FAST_LIB),fill,\
  flow/common/fill.tcl flow/common/check_supplies.tcl,$(ENGINE_CORNERS)))

# PARASITICS
# The views read the wires as sign-off extracts them, with the kit's rules and via
# resistances (tools/README.rst says which tool runs this step).
$(ENGINE_DIR)/final.spef: $(call stamp,$(ENGINE_DIR)/final.def flow/common/extract.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(ENGINE_DIR)/final.def OUT_SPEF=$@.tmp \
	  $(EXTRACT_CMD) flow/common/extract.tcl > $(ENGINE_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/extract.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# VIEWS
# Each timing view is written in a session of its own corner, from a copy of the
# constraints without the driving cells.
$(ENGINE_DIR)/views.sdc: $(call stamp,$(ENGINE_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(ENGINE_FUNC_SDC) > $@

ENGINE_VIEW_LIBS_slow = $(SLOW_LIBS)
ENGINE_VIEW_LIBS_typical = $(TYPICAL_LIBS)
ENGINE_VIEW_LIBS_fast = $(FAST_LIBS)

$(ENGINE_VIEWS)/raw/dfa_engine_%.lib $(ENGINE_VIEWS)/dfa_engine_%.clock: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef \
    $(ENGINE_DIR)/views.sdc $(SRAM_FAST_LIB) $(call stamp,flow/engine/views.tcl)
	@mkdir -p $(ENGINE_VIEWS)/raw
	$(ENGINE_ENV) LIBERTY="$(ENGINE_VIEW_LIBS_$*)" SDC=$(ENGINE_DIR)/views.sdc IN_DB=$< VIEW_CORNER=$* \
	  VIEW_SPEF=$(ENGINE_DIR)/final.spef VIEW_LIB=$(ENGINE_VIEWS)/raw/dfa_engine_$*.lib \
	  VIEW_CLOCK=$(ENGINE_VIEWS)/dfa_engine_$*.clock \
	  $(PNR_CMD) flow/engine/views.tcl > $(ENGINE_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/views_$*.log; rm -f $(ENGINE_VIEWS)/raw/dfa_engine_$*.lib; exit 1; }

# VIEW GUARD
# Each port's slack through the written view is measured against the engine's own timing,
# in the port environment of its constraints, and the port's tables move by any optimism
# and the guard. The moved view must then be pessimistic at every port.
ENGINE_VIEW_GUARD_PS := 0.5
.SECONDARY: $(foreach corner,slow typical fast,$(ENGINE_VIEWS)/raw/dfa_engine_$(corner).lib)
ENGINE_PORTS := $(ENGINE_VIEWS)/ports

$(ENGINE_PORTS)/chip.v: $(call stamp,$(ENGINE_SYNTH_DIR)/netlist.v verify/view_wrapper.py)
	@mkdir -p $(@D)
	python3 verify/view_wrapper.py --netlist $(ENGINE_SYNTH_DIR)/netlist.v --top dfa_engine --out $@

# engine_ports: session, corner, Liberty of the view or empty, output
engine_ports = THREADS=$(THREADS) PERIOD_PS=$(GRADE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" LEVEL=engine SESSION=$(1) \
  CORNER=$(2) TOP_SPEF=$(if $(3),,$(ENGINE_DIR)/final.spef) BLOCK_SPEF= OUT=$(4) \
  $(if $(3),NETLISTS=$(ENGINE_PORTS)/chip.v TOP=dfa_engine_chip LIBERTY="$(ENGINE_VIEW_LIBS_$(2)) $(3)",\
  LEVEL_DB=$(ENGINE_DIR)/final.odb LIBERTY="$(ENGINE_VIEW_LIBS_$(2))") \
  $(VERIFY_PNR_CMD) verify/view_ports.tcl > $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }; \
  echo "port slack: $(1) session, $(2) corner, $(4)"

$(ENGINE_VIEWS)/dfa_engine_%.lib: $(ENGINE_VIEWS)/raw/dfa_engine_%.lib $(ENGINE_PORTS)/chip.v $(ENGINE_DIR)/final.spef \
    $(call stamp,verify/view_ports.tcl verify/view_compare.py flow/common/view_guard.py)
	@$(call engine_ports,level,$*,,$(ENGINE_PORTS)/level_$*.tsv)
	@$(call engine_ports,view,$*,$<,$(ENGINE_PORTS)/raw_$*.tsv)
	python3 flow/common/view_guard.py --lib $< --view-ports $(ENGINE_PORTS)/raw_$*.tsv \
	  --level-ports $(ENGINE_PORTS)/level_$*.tsv --guard $(ENGINE_VIEW_GUARD_PS) \
	  --early-derate 0.95 --late-derate 1.05 --out $@.tmp
	@$(call engine_ports,view,$*,$@.tmp,$(ENGINE_PORTS)/view_$*.tsv)
	python3 verify/view_compare.py --view $(ENGINE_PORTS)/view_$*.tsv --level $(ENGINE_PORTS)/level_$*.tsv \
	  --label "dfa_engine_$*" --out $(ENGINE_PORTS)/check_$*.txt | tail -1
	mv $@.tmp $@

$(ENGINE_VIEWS)/dfa_engine.lef: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/views.sdc $(call stamp,flow/engine/views.tcl)
	$(ENGINE_ENV) SDC=$(ENGINE_DIR)/views.sdc IN_DB=$< VIEW_LEF=$@ \
	  $(PNR_CMD) flow/engine/views.tcl > $(ENGINE_DIR)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/views_lef.log; rm -f $@; exit 1; }

# PICTURES
# After placement, after the clock tree and its repair, and after routing and fill.
define engine_picture
$(ENGINE_DIR)/engine_$(1).png: $(ENGINE_DIR)/$(2).odb $$(call stamp,flow/common/picture.tcl)
	PLATFORM_DIR=$$(PLATFORM_DIR) CELL_LEFS="$$(CELL_LEFS)" PICTURE_DEF=$(ENGINE_DIR)/$(2).def PICTURE=$$@ \
	  $$(VIEW_CMD) flow/common/picture.tcl > $(ENGINE_DIR)/logs/picture_$(1).log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/picture_$(1).log; exit 1; }
endef

$(eval $(call engine_picture,placed,9_place))
$(eval $(call engine_picture,tree,11_repair))
$(eval $(call engine_picture,routed,final))

# GDS
# The open layout viewer streams the DEF with the platform's layer map and merges
# the kit's cell layouts. The SRAM has no layout and stays a black box.
STREAM_CMD = klayout -zz -r flow/common/gds.py
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.odb $(call stamp,flow/common/gds.py)
	$(STREAM_CMD) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  -rd def_file=$(ENGINE_DIR)/final.def -rd top=dfa_engine -rd cell_gds="$(KIT_GDS)" \
	  -rd allow_empty='$(GRADE_SRAM_BLACK_BOXES)' -rd out=$@ > $(ENGINE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/gds.log; rm -f $@; exit 1; }

# FINAL REPORTS
# Routed timing of each mode at the slow and fast corners.
ENGINE_SDC_func = $(ENGINE_FUNC_SDC)
ENGINE_SDC_scan_shift = $(call level_sdc,engine,scan_shift)

$(ENGINE_DIR)/reports/final_%.log: $(ENGINE_DIR)/final.odb $(SRAM_FAST_LIB) \
    $(call stamp,flow/engine/final_report.tcl $(ENGINE_SDC_func) $(ENGINE_SDC_scan_shift))
	@mkdir -p $(@D)
	$(ENGINE_ENV) $(ENGINE_CORNERS) SDC=$(ENGINE_SDC_$*) IN_DB=$< REPORT_MODE=$* \
	  $(PNR_CMD) flow/engine/final_report.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
