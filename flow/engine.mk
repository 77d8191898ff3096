# ENGINE PARTITION

ENGINE_DIR := $(BUILD)/engine
ENGINE_SYNTH_DIR := $(BUILD)/synth/engine
# The engine's sources, package first, as its design description lists them.
ifndef ENGINE_RTL
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
endif
ifeq ($(strip $(ENGINE_RTL)),)
$(error designs/engine.json gives no engine sources)
endif
ENGINE_FUNC_SDC := sdc/engine_func.sdc
ENGINE_VIEWS := $(ENGINE_DIR)/views

.PHONY: engine engine-synth engine-place engine-views engine-picture

engine: engine-views engine-picture
engine-synth: $(ENGINE_SYNTH_DIR)/netlist.v
engine-place: $(ENGINE_DIR)/9_place.odb
engine-views: $(ENGINE_VIEWS)/dfa_engine.lef $(ENGINE_VIEWS)/dfa_engine_slow.lib
engine-picture: $(ENGINE_DIR)/engine_placed.png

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
ENGINE_COMMON = $(call stamp,flow/common/open.tcl flow/common/save.tcl $(ENGINE_FUNC_SDC))

# engine_stage: stage name, previous database, script, further inputs
define engine_stage
$(ENGINE_DIR)/$(1).odb: $(2) $$(call stamp,flow/engine/$(3).tcl $(4)) $$(ENGINE_COMMON)
	@mkdir -p $(ENGINE_DIR)/logs
	$$(ENGINE_ENV) IN_DB=$(filter %.odb,$(2)) NETLIST=$(filter %.v,$(2)) STAGE=$(1) \
	  $$(PNR_CMD) flow/engine/$(3).tcl > $(ENGINE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call engine_stage,1_floorplan,$(ENGINE_SYNTH_DIR)/netlist.v,floorplan))
$(eval $(call engine_stage,2_macros,$(ENGINE_DIR)/1_floorplan.odb,macros))
$(eval $(call engine_stage,3_pins,$(ENGINE_DIR)/2_macros.odb,pins))
$(eval $(call engine_stage,4_taps,$(ENGINE_DIR)/3_pins.odb,taps))
$(eval $(call engine_stage,5_grid,$(ENGINE_DIR)/4_taps.odb,grid,flow/common/check_supplies.tcl))
$(eval $(call engine_stage,6_scan,$(ENGINE_DIR)/5_grid.odb,scan_swap,flow/common/scan_swap.tcl))
$(eval $(call engine_stage,7_global,$(ENGINE_DIR)/6_scan.odb,global_place))
$(eval $(call engine_stage,8_stitch,$(ENGINE_DIR)/7_global.odb,scan_stitch,flow/common/scan_stitch.tcl))
$(eval $(call engine_stage,9_place,$(ENGINE_DIR)/8_stitch.odb,place,flow/common/check_supplies.tcl))

# VIEWS
# The timing view is written in a session of one corner, from a copy of the
# constraints without the driving cells.
$(ENGINE_DIR)/views.sdc: $(call stamp,$(ENGINE_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(ENGINE_FUNC_SDC) > $@

$(ENGINE_VIEWS)/dfa_engine.lef $(ENGINE_VIEWS)/dfa_engine_slow.lib &: $(ENGINE_DIR)/9_place.odb \
    $(ENGINE_DIR)/views.sdc $(call stamp,flow/engine/views.tcl)
	$(ENGINE_ENV) SDC=$(ENGINE_DIR)/views.sdc IN_DB=$< VIEWS=$(ENGINE_VIEWS) \
	  $(PNR_CMD) flow/engine/views.tcl > $(ENGINE_DIR)/logs/views.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/views.log; exit 1; }

# PICTURE
$(ENGINE_DIR)/engine_placed.png: $(ENGINE_DIR)/9_place.odb $(call stamp,flow/common/picture.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(ENGINE_DIR)/9_place.def PICTURE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl > $(ENGINE_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/picture.log; exit 1; }
