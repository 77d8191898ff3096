# CHECKS OF EVERY LANDING
# The function checks of both levels with coverage and mutants, the engine's flow
# through placement with its equivalence proof, the early constraint checks of both
# levels and the floorplan targets. From a clean checkout the cluster is placed on
# the engine's stand-in view, since the engine is not routed here. The function checks of
# the 1 GHz grade and of the 2K derivative follow those of the match sequence ECO.

CHECK_DIR := $(BUILD)/check
CHECK_LEFS = $(CELL_LEFS) $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: check check-function check-engine check-cluster floorplan-engine floorplan-cluster floorplan-bad signoff

# Each part's wall time is added to times.txt, which is printed at the end. The first
# line runs under make -n too, since the timed lines do.
CHECK_TIMES := $(CHECK_DIR)/times.txt
check_timed = start=$$(date +%s); $(1); echo "$$(( $$(date +%s) - start )) s  $(1)" >> $(CHECK_TIMES)

check:
	+mkdir -p $(CHECK_DIR) && rm -f $(CHECK_TIMES)
	$(call check_timed,$(MAKE) check-function)
	$(call check_timed,$(MAKE) eco-function)
	$(call check_timed,$(MAKE) GRADE=1g check-function)
	$(call check_timed,$(MAKE) GRADE=1g verify-gate-cases)
	$(call check_timed,$(MAKE) GRADE=2k check-function)
	$(call check_timed,$(MAKE) check-engine)
	$(call check_timed,$(MAKE) check-cluster)
	@cat $(CHECK_TIMES)

# The grade's sign-off levels.
ENGINE_LEVEL := engine$(GRADE_LEVEL)
CLUSTER_LEVEL := cluster$(GRADE_LEVEL)

# The 1 GHz grade's bench is the frozen one with the match sequence ECO's patch. The 2K
# derivative has its own.
check-function: $(if $(filter 1g,$(GRADE)),eco-sources)
	signoff run signoff/$(ENGINE_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/engine_function
	signoff run signoff/$(CLUSTER_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/cluster_function

check-engine: engine-place engine-equivalence floorplan-engine
	signoff run signoff/$(ENGINE_LEVEL).toml --early $(ENGINE_DIR)/9_place.def --out $(CHECK_DIR)/engine_early

check-cluster: cluster-place floorplan-cluster
	signoff run signoff/$(CLUSTER_LEVEL).toml --early $(CLUSTER_DIR)/5_place.def --out $(CHECK_DIR)/cluster_early

floorplan-engine: $(BUILD)/engine/9_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS)" CHECK_LEVEL=engine \
	  CHECK_DEF=$(ENGINE_DIR)/9_place.def CHECK_START_DEF=$(ENGINE_DIR)/1_floorplan.def \
	  CHECK_UTILIZATION=$(ENGINE_START_UTILIZATION) CHECK_MIN_CHANNEL=$(ENGINE_MIN_CHANNEL) \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(ENGINE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|CHAIN|Error)' $(ENGINE_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|SPARE|UTILIZATION|floorplan)' $(ENGINE_DIR)/logs/check_floorplan.log

floorplan-cluster: $(BUILD)/cluster/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS) $(CLUSTER_ENGINE_LEF)" CHECK_LEVEL=cluster \
	  CHECK_DEF=$(CLUSTER_DIR)/5_place.def CHECK_START_DEF=$(CLUSTER_DIR)/1_floorplan.def \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(CLUSTER_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|CHAIN|Error)' $(CLUSTER_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|SPARE|UTILIZATION|floorplan)' $(CLUSTER_DIR)/logs/check_floorplan.log

# BAD FLOORPLANS
# The floorplan check once more on edited copies of each level's DEFs, one for each target.
# A case passes only when the check runs to its end, exits non-zero and misses that target
# alone. The prerequisites name the build folders directly, because engine.mk and cluster.mk
# are read after this file.
FLOORPLAN_BAD := $(CHECK_DIR)/floorplan_bad
FLOORPLAN_LEFS_engine = $(CHECK_LEFS)
FLOORPLAN_LEFS_cluster = $(CHECK_LEFS) $(CLUSTER_ENGINE_LEF)
FLOORPLAN_placed_engine = $(ENGINE_DIR)/9_place.def
FLOORPLAN_start_engine = $(ENGINE_DIR)/1_floorplan.def
FLOORPLAN_placed_cluster = $(CLUSTER_DIR)/5_place.def
FLOORPLAN_start_cluster = $(CLUSTER_DIR)/1_floorplan.def

# Arguments: level, case, the target that must fail, and the DEF that is edited (placed or start).
define floorplan_bad
	@echo "$(2): must fail $(3)"
	python3 tests/cases/floorplan/break_def.py $(2) $(FLOORPLAN_$(4)_$(1)) $(FLOORPLAN_BAD)/$(2).def
	if PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(FLOORPLAN_LEFS_$(1))" CHECK_LEVEL=$(1) \
	  CHECK_DEF=$(if $(filter placed,$(4)),$(FLOORPLAN_BAD)/$(2).def,$(FLOORPLAN_placed_$(1))) \
	  CHECK_START_DEF=$(if $(filter start,$(4)),$(FLOORPLAN_BAD)/$(2).def,$(FLOORPLAN_start_$(1))) \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(FLOORPLAN_BAD)/$(2).log 2>&1; then exit 1; fi
	grep -q '^floorplan targets: [1-9]' $(FLOORPLAN_BAD)/$(2).log
	if grep '^FAIL' $(FLOORPLAN_BAD)/$(2).log | grep -v '^FAIL  $(3)  '; then exit 1; fi
	grep '^FAIL  $(3)  ' $(FLOORPLAN_BAD)/$(2).log
endef

floorplan-bad: $(BUILD)/engine/9_place.def $(BUILD)/engine/1_floorplan.def $(BUILD)/cluster/5_place.def \
    $(BUILD)/cluster/1_floorplan.def
	@mkdir -p $(FLOORPLAN_BAD)
	$(call floorplan_bad,engine,engine_start_utilization,start_utilization,start)
	$(call floorplan_bad,engine,engine_aspect,aspect,placed)
	$(call floorplan_bad,engine,engine_slvt_share,slvt_share,placed)
	$(call floorplan_bad,engine,engine_pin_side,pin_sides,placed)
	$(call floorplan_bad,engine,engine_routing_supply,routing_layers,placed)
	$(call floorplan_bad,engine,engine_macro_mirror,macro_orientation,placed)
	$(call floorplan_bad,engine,engine_macro_lifted,macro_orientation,placed)
	$(call floorplan_bad,engine,engine_keepouts,keepouts,placed)
	$(call floorplan_bad,engine,engine_scan_flops,scan_flops,placed)
	$(call floorplan_bad,engine,engine_scan_chains,scan_chains,placed)
	$(call floorplan_bad,cluster,cluster_pin_layer,pin_sides,placed)
	$(call floorplan_bad,cluster,cluster_pin_side,pin_sides,placed)
	$(call floorplan_bad,cluster,cluster_macro_orientation,macro_orientation,placed)
	$(call floorplan_bad,cluster,cluster_channels,channels,placed)
	$(call floorplan_bad,cluster,cluster_engine_count,engine_count,placed)
	$(call floorplan_bad,cluster,cluster_engine_chains,engine_chains,placed)
	$(call floorplan_bad,cluster,cluster_scan_chains,scan_chains,placed)
	$(call floorplan_bad,engine,engine_routing_signal,routing_layers,placed)
	$(call floorplan_bad,cluster,cluster_routing_signal,routing_layers,placed)
	$(call floorplan_bad,engine,engine_macro_overlap,keepouts,placed)
	$(call floorplan_bad,cluster,cluster_column_overlap,channels,placed)
	$(call floorplan_bad,cluster,cluster_pin_pair,pin_pairs,placed)
	$(call floorplan_bad,cluster,cluster_station_moved,stations,placed)
	$(call floorplan_bad,engine,engine_spare_group,spare_groups,placed)
	$(call floorplan_bad,cluster,cluster_spare_group,spare_groups,placed)

# SPARES ON THE ROUTED LEVELS
# The floorplan check's spare item once more on each level's final DEF.
.PHONY: spares-routed
spares-routed: $(BUILD)/engine/final.odb $(BUILD)/cluster/final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS)" CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/final.def \
	  $(PNR_CMD) flow/check_spares.tcl > $(ENGINE_DIR)/logs/check_spares.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|Error)' $(ENGINE_DIR)/logs/check_spares.log; exit 1; }
	grep -E '^(PASS|FAIL|SPARE|UTILIZATION)' $(ENGINE_DIR)/logs/check_spares.log
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS) $(CLUSTER_ENGINE_LEF)" CHECK_LEVEL=cluster \
	  CHECK_DEF=$(CLUSTER_DIR)/final.def $(PNR_CMD) flow/check_spares.tcl > $(CLUSTER_DIR)/logs/check_spares.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|Error)' $(CLUSTER_DIR)/logs/check_spares.log; exit 1; }
	grep -E '^(PASS|FAIL|SPARE|UTILIZATION)' $(CLUSTER_DIR)/logs/check_spares.log

# SIGN-OFF OF EVERY GRADE
# make signoff builds and signs off the grades side by side, each in make calls of its own:
# the 900 MHz grade in build/, the 1 GHz grade in build/1g and the 2K derivative in build/2k.
# First every level of each grade from its sources to GDS, the 900 MHz grade's match sequence
# ECO included; the cluster reads the routed engine's views, so it is built in a make call after
# the engine's. Then, since the sign-off of the 1 GHz grade and of the derivative compares
# their footprint with the 900 MHz grade's routed levels, the sign-off command on each grade's
# engine and then its cluster (and the ECO), and the project's own checks. SIGNOFF_ARGS sets
# the cores of each sign-off run, and --record there renews runs/signoff.csv from this run; the
# runs that record then take turns on a lock, since each rewrites that file.
SIGNOFF_ARGS ?= -j 6
SIGNOFF_LOCK := build/signoff.lock
signoff_run = $(if $(findstring --record,$(SIGNOFF_ARGS)),flock $(SIGNOFF_LOCK)) \
  signoff run signoff/$(1).toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1)

.PHONY: layout-grade signoff-grade layout-900m layout-1g layout-2k signoff-900m signoff-1g signoff-2k
signoff:
	@mkdir -p build
	$(MAKE) -j 3 layout-900m layout-1g layout-2k
	$(MAKE) -j 3 signoff-900m signoff-1g signoff-2k

# Each grade's steps run one at a time, since a step's content stamps must not be taken
# before the step that writes the file.
layout-900m layout-1g layout-2k: layout-%:
	$(MAKE) -j 1 GRADE=$* layout-grade

signoff-900m signoff-1g signoff-2k: signoff-%:
	$(MAKE) -j 1 GRADE=$* signoff-grade

# The 1 GHz grade's testbench is the frozen one with the ECO's patch, applied to a copy. The
# 2K derivative has its own.
layout-grade:
	$(MAKE) engine
	$(MAKE) cluster
ifeq ($(GRADE),900m)
	$(MAKE) eco-synth eco-route eco-gds
else ifeq ($(GRADE),1g)
	$(MAKE) eco-sources
endif

# Both clusters of the 900 MHz grade read only the engine's sign-off, so they are signed off
# side by side.
.PHONY: signoff-cluster-level signoff-eco-level
signoff-grade:
	$(call signoff_run,$(ENGINE_LEVEL))
	$(MAKE) -j 2 signoff-cluster-level $(if $(filter 900m,$(GRADE)),signoff-eco-level)
	$(MAKE) -j 1 verify
	$(MAKE) -j 1 spares-routed
ifeq ($(GRADE),900m)
	$(MAKE) -j 1 verify-eco
endif

signoff-cluster-level:
	$(call signoff_run,$(CLUSTER_LEVEL))

signoff-eco-level:
	$(ECO_LINK_CHECK)
	$(call signoff_run,cluster_eco)

# README PICTURE
# A small picture of the routed cluster, committed with the README, one for each grade.
doc/images/cluster$(GRADE_LEVEL).png: $(BUILD)/cluster/final.odb $(call stamp,flow/cluster/picture.tcl)
	@mkdir -p $(@D)
	$(CLUSTER_ENV) STAGE=final PICTURE=$@ PICTURE_RESOLUTION=0.6 $(VIEW_CMD) flow/cluster/picture.tcl \
	  > $(CLUSTER_DIR)/logs/picture_readme.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/picture_readme.log; exit 1; }

# PLAN PICTURE
# A small picture of the routed engine, committed with the plan. The open viewer reads the
# engine's DEF, since it cannot read the router's database.
doc/images/engine$(GRADE_LEVEL).png: $(BUILD)/engine/final.odb $(call stamp,flow/engine/picture.tcl)
	@mkdir -p $(@D) $(BUILD)/engine/logs
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(BUILD)/engine/final.def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.25 $(VIEW_CMD) flow/engine/picture.tcl > $(BUILD)/engine/logs/picture_doc.log 2>&1 \
	  || { tail -20 $(BUILD)/engine/logs/picture_doc.log; exit 1; }

# HAND-OFF VIEWS
# Each level's views from its routed database into build/handoff/LEVEL, and the cluster's
# after the match sequence ECO into build/handoff/eco. The routed databases, GDS and engine
# views are followed by their content stamps, so that the hand-off never starts the flow.
# This file is read before the levels' own, so their paths are spelled out from BUILD here.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENGINE_VIEWS := $(BUILD)/engine/views
HANDOFF_LEVEL_engine := engine
HANDOFF_LEVEL_cluster := cluster
HANDOFF_LEVEL_eco := cluster
handoff_design = $(HANDOFF)/$(1)/dfa_$(HANDOFF_LEVEL_$(1))
handoff_views = $(addprefix $(call handoff_design,$(1)),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_func_$(corner).sdc _scan_shift_$(corner).sdc _$(corner).lib))

# The 900 MHz grade's hand-off holds the ECO's cluster as well; those of the 1 GHz grade and
# the 2K derivative have the engine and the cluster only, in build/1g/handoff and
# build/2k/handoff.
HANDOFF_ECO := $(filter 900m,$(GRADE))
HANDOFF_FOLDERS := engine cluster $(if $(HANDOFF_ECO),eco)
HANDOFF_INPUTS := $(BUILD)/engine/final.odb $(BUILD)/engine/final.gds $(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_VIEWS)/dfa_engine_$(corner).lib) \
  $(BUILD)/cluster/final.odb $(BUILD)/cluster/final.gds $(if $(HANDOFF_ECO),$(BUILD)/eco/final.odb $(BUILD)/eco/final.gds)
ifneq ($(filter handoff-grade $(HANDOFF)/%,$(MAKECMDGOALS)),)
handoff_missing := $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
ifneq ($(handoff_missing),)
$(error the hand-off needs $(handoff_missing): route both levels (and in the 900 MHz grade the ECO) first)
endif
endif

# make handoff writes every grade's views side by side, each grade's one step at a time.
.PHONY: handoff handoff-grade handoff-900m handoff-1g handoff-2k
handoff:
	$(MAKE) -j 3 handoff-900m handoff-1g handoff-2k

handoff-900m handoff-1g handoff-2k: handoff-%:
	$(MAKE) -j 1 GRADE=$* handoff-grade

handoff-grade: $(foreach folder,$(HANDOFF_FOLDERS),$(call handoff_views,$(folder)))
	$(MAKE) handoff-sdc-check
	cd $(HANDOFF) && sha1sum $(patsubst $(HANDOFF)/%,%,$^) > SHA1SUMS
	ls -l $^

# The stamps that the pattern rules below reach would otherwise be deleted as intermediate
# files, and every view rebuilt on the next call.
.SECONDARY: $(call stamp,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_VIEWS)/dfa_engine_$(corner).lib))

# handoff_copy: hand-off file, source
define handoff_copy
$(1): $(call stamp,$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# ENGINE
# The abstract and timing views are those that the cluster was built on.
$(eval $(call handoff_copy,$(HANDOFF)/engine/dfa_engine.gds,$(BUILD)/engine/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/engine/dfa_engine.lef,$(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef))

$(eval $(call handoff_copy,$(HANDOFF)/engine/dfa_engine.spef,$(BUILD)/engine/final.spef))

$(HANDOFF)/engine/dfa_engine.v: $(call stamp,$(BUILD)/engine/final.odb flow/common/handoff.tcl)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/engine
	THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" IN_DB=$(BUILD)/engine/final.odb \
	  DESIGN=dfa_engine OUT_DIR=$(HANDOFF)/engine $(PNR_CMD) flow/common/handoff.tcl > $(HANDOFF)/logs/engine.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/engine.log; exit 1; }

$(HANDOFF)/engine/dfa_engine_%.lib: $(call stamp,$(HANDOFF_ENGINE_VIEWS)/dfa_engine_%.lib flow/common/check_liberty.py)
	@mkdir -p $(@D)
	python3 flow/common/check_liberty.py $(HANDOFF_ENGINE_VIEWS)/dfa_engine_$*.lib \
	  --timed 'chunk_*' 'match_*' 'credit_*' rst_n scan_in scan_out
	cp $(HANDOFF_ENGINE_VIEWS)/dfa_engine_$*.lib $@

# CLUSTER
# The rules below are written once for each routed cluster, by the name of its folder in
# BUILD and in build/handoff: cluster for release 1.3 and eco after the ECO. Both read the
# same engine views.
HANDOFF_KIT_slow := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast := FF
HANDOFF_CLUSTER_SDC := $(HANDOFF)/scratch/cluster_views.sdc
HANDOFF_PORTS := $(HANDOFF)/scratch/ports
HANDOFF_SCRATCH_cluster := $(HANDOFF)/scratch
HANDOFF_SCRATCH_eco := $(HANDOFF)/scratch/eco
HANDOFF_VIEW_LABEL_cluster := dfa_cluster
HANDOFF_VIEW_LABEL_eco := eco/dfa_cluster

# Bits 61:59 of match_data are reserved and tied to 0 in release 1.3, and scan_en is held at
# 0 in the functional mode, so these ports carry no arcs. The ECO, the 1 GHz grade and the 2K
# derivative drive the three bits from the sequence counter, so their views must time them.
HANDOFF_UNTIMED_cluster := $(if $(filter 900m,$(GRADE)),'match_data[59]' 'match_data[60]' 'match_data[61]') scan_en
HANDOFF_UNTIMED_eco := scan_en

$(HANDOFF_CLUSTER_SDC): $(call stamp,$(CLUSTER_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(CLUSTER_FUNC_SDC) > $@

# The ECO keeps the ports of release 1.3, so both clusters' views are timed in one wrapper.
$(HANDOFF_PORTS)/chip.v: $(call stamp,$(BUILD)/cluster/synth/netlist.v verify/view_wrapper.py)
	@mkdir -p $(@D)
	python3 verify/view_wrapper.py --netlist $(BUILD)/cluster/synth/netlist.v --top dfa_cluster --out $@

# VIEW GUARD
# Each port's slack through the cluster's view is measured against flat timing, both
# levels' hand-off netlists and parasitics in one session, in the port environment of the
# functional constraints. The port's tables move by any optimism and the guard, and the
# moved view must then be pessimistic at every port.
HANDOFF_VIEW_GUARD_PS := 0.5
.SECONDARY: $(foreach folder,cluster eco,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SCRATCH_$(folder))/raw/dfa_cluster_$(corner).lib))

# cluster_ports: folder, session, corner, Liberty of the view or empty, output
cluster_ports = THREADS=$(HANDOFF_THREADS) PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=cluster SESSION=$(2) CORNER=$(3) OUT=$(5) \
  $(if $(4),NETLISTS=$(HANDOFF_PORTS)/chip.v TOP=dfa_cluster_chip TOP_SPEF= BLOCK_SPEF= \
  LIBERTY="$(VERIFY_LIBS_$(3)) $(4)",NETLISTS="$(HANDOFF)/engine/dfa_engine.v $(HANDOFF)/$(1)/dfa_cluster.v" \
  TOP=dfa_cluster TOP_SPEF=$(HANDOFF)/$(1)/dfa_cluster.spef BLOCK_SPEF=$(HANDOFF)/engine/dfa_engine.spef \
  LIBERTY="$(VERIFY_LIBS_$(3))") \
  $(VERIFY_PNR_CMD) verify/view_ports.tcl > $(5:.tsv=.log) 2>&1 || { tail -20 $(5:.tsv=.log); exit 1; }; \
  echo "port slack: $(2) session, $(3) corner, $(5)"

# handoff_cluster: folder
define handoff_cluster
# The GDS must be the one merged with the engines' own layout, never their abstracts.
$(HANDOFF)/$(1)/dfa_cluster.gds: $$(call stamp,$(BUILD)/$(1)/final.gds $(BUILD)/engine/final.gds flow/cluster/check_gds.py)
	@mkdir -p $$(@D)
	klayout -zz -r flow/cluster/check_gds.py -rd gds=$(BUILD)/$(1)/final.gds -rd top=dfa_cluster \
	  -rd block_gds=$(BUILD)/engine/final.gds -rd block=dfa_engine -rd instances=8
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/dfa_cluster.lef $(HANDOFF)/$(1)/dfa_cluster.v &: \
    $$(call stamp,$(BUILD)/$(1)/final.odb $(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef flow/common/handoff.tcl)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/$(1)
	THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS) $(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef" \
	  IN_DB=$(BUILD)/$(1)/final.odb DESIGN=dfa_cluster OUT_LEF=$(HANDOFF)/$(1)/dfa_cluster.lef \
	  OUT_DIR=$(HANDOFF)/$(1) $(PNR_CMD) flow/common/handoff.tcl > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }

# The parasitics as sign-off extracts them, with the kit's rules and via resistances.
$(HANDOFF)/$(1)/dfa_cluster.spef: $$(call stamp,$(BUILD)/$(1)/final.def $(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef \
    flow/common/extract.tcl)
	@mkdir -p $(HANDOFF)/logs $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS) $(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef" \
	  IN_DEF=$(BUILD)/$(1)/final.def OUT_SPEF=$$@.tmp \
	  $(EXTRACT_CMD) flow/common/extract.tcl > $(HANDOFF)/logs/$(1)_extract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_extract.log; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# Cluster timing views, one corner a session, from the functional constraints without the
# driving cells, with the engines' views of the same corner and the hand-off parasitics. The
# top holds no SRAM, so the kit's cells alone join the engines' views.
$(HANDOFF_SCRATCH_$(1))/raw/dfa_cluster_%.lib: $(HANDOFF)/$(1)/dfa_cluster.spef $(HANDOFF_CLUSTER_SDC) \
    $$(call stamp,$(BUILD)/$(1)/final.odb $(HANDOFF_ENGINE_VIEWS)/dfa_engine_%.lib flow/cluster/views.tcl \
    flow/cluster/setup.tcl flow/cluster/stations.tcl)
	@mkdir -p $(HANDOFF)/logs $$(@D)
	THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CLUSTER_OUT=$(BUILD)/$(1) \
	  CELL_LEFS="$(CELL_LEFS)" LIBERTY="$$(subst _SS_,_$$(HANDOFF_KIT_$$*)_,$$(call kit_libs,RVT LVT))" \
	  ENGINE_LEF=$(HANDOFF_ENGINE_VIEWS)/dfa_engine.lef ENGINE_LIB=$(HANDOFF_ENGINE_VIEWS)/dfa_engine_$$*.lib \
	  CLUSTER_SDC=$(HANDOFF_CLUSTER_SDC) IN_DB=$(BUILD)/$(1)/final.odb VIEW_SPEF=$$< VIEW_CORNER=$$* VIEW_LIB=$$@.tmp \
	  $(PNR_CMD) flow/cluster/views.tcl > $(HANDOFF)/logs/$(1)_views_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_views_$$*.log; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/dfa_cluster_%.lib: $(HANDOFF_SCRATCH_$(1))/raw/dfa_cluster_%.lib $(HANDOFF_PORTS)/chip.v \
    $(HANDOFF)/engine/dfa_engine.v $(HANDOFF)/engine/dfa_engine.spef $(HANDOFF)/$(1)/dfa_cluster.v \
    $(HANDOFF)/$(1)/dfa_cluster.spef \
    $$(call stamp,verify/view_ports.tcl verify/view_compare.py flow/common/view_guard.py flow/common/check_liberty.py)
	@mkdir -p $(HANDOFF_SCRATCH_$(1))/ports
	@$$(call cluster_ports,$(1),level,$$*,,$(HANDOFF_SCRATCH_$(1))/ports/level_$$*.tsv)
	@$$(call cluster_ports,$(1),view,$$*,$$<,$(HANDOFF_SCRATCH_$(1))/ports/raw_$$*.tsv)
	python3 flow/common/view_guard.py --lib $$< --view-ports $(HANDOFF_SCRATCH_$(1))/ports/raw_$$*.tsv \
	  --level-ports $(HANDOFF_SCRATCH_$(1))/ports/level_$$*.tsv --guard $(HANDOFF_VIEW_GUARD_PS) \
	  --early-derate 0.95 --late-derate 1.05 --out $$@.tmp
	@$$(call cluster_ports,$(1),view,$$*,$$@.tmp,$(HANDOFF_SCRATCH_$(1))/ports/view_$$*.tsv)
	python3 verify/view_compare.py --view $(HANDOFF_SCRATCH_$(1))/ports/view_$$*.tsv \
	  --level $(HANDOFF_SCRATCH_$(1))/ports/level_$$*.tsv \
	  --label "$(HANDOFF_VIEW_LABEL_$(1))_$$*" --out $(HANDOFF_SCRATCH_$(1))/ports/check_$$*.txt | tail -1
	python3 flow/common/check_liberty.py $$@.tmp --timed 'west_*' 'east_*' 'match_*' 'rst_n' 'cluster_id*' 'scan_*' \
	  --untimed $(HANDOFF_UNTIMED_$(1))
	mv $$@.tmp $$@
endef
$(foreach folder,cluster eco,$(eval $(call handoff_cluster,$(folder))))
