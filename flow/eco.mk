# MATCH SEQUENCE ECO
# Release 1.4 is a metal change of release 1.3's routed cluster. Its RTL and testbench
# changes are patches in eco/, applied here to a copy of the frozen sources.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard eco/model.patch)
ECO_SOURCES := $(sort $(shell find rtl tb model -type f))
ECO_APPLIED := $(ECO_SRC)/patches.sha1

.PHONY: eco-sources eco-synth eco-function

eco-sources: $(ECO_APPLIED)
eco-synth: $(ECO_DIR)/synth/netlist.v

# PATCHED SOURCES
# The patches apply without fuzz, so that one which no longer fits the frozen
# sources stops the build instead of landing in the wrong place.
$(ECO_APPLIED): $(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC) $(ECO_SRC).tmp
	mkdir -p $(ECO_SRC).tmp
	cp -r rtl tb model $(ECO_SRC).tmp/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).tmp < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	sha1sum $(ECO_PATCHES) > $(ECO_SRC).tmp/patches.sha1
	mv $(ECO_SRC).tmp $(ECO_SRC)

# SYNTHESIS
# The patched top with the cluster's script, constraints and engine view. Sign-off's
# equivalence check compares the ECO's final netlist with this one.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))

$(ECO_DIR)/synth/netlist.v: $(ECO_APPLIED) $(call stamp,$(CLUSTER_FUNC_SDC) tools/synth.tcl) \
    $(call engine_view,$(CLUSTER_ENGINE_LIB))
	@mkdir -p $(@D)
	SYNTH_TOP=dfa_cluster SYNTH_RTL="$(ECO_RTL)" SYNTH_LIBS="$(SLOW_LIBS) $(CLUSTER_ENGINE_LIB)" \
	  SYNTH_SDC=$(CLUSTER_FUNC_SDC) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(@D) THREADS=$(CLUSTER_THREADS) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# FUNCTION CHECKS
# eco/design.json names the patched copies under build/eco/src, so another BUILD must
# be reached through a link of that name.
ECO_FUNCTION_ARGS ?=
ECO_LINK_CHECK = @test build/eco/src -ef $(ECO_SRC) || { echo "eco/design.json reads build/eco/src, which is not $(ECO_SRC)"; exit 1; }

eco-function: $(ECO_APPLIED)
	$(ECO_LINK_CHECK)
	signoff run signoff/cluster_eco.toml --only lock,design,bench,coverage,mutants $(ECO_FUNCTION_ARGS) \
	  --out $(BUILD)/signoff/cluster_eco_function

# SEQUENCE NUMBER ECO
# The change is made on the routed cluster of release 1.3 with its spare cells: the ECO
# script connects them, and only the changed nets are routed again.

$(ECO_DIR)/final.odb: $(CLUSTER_DIR)/final.odb $(call engine_view,$(CLUSTER_ENGINE_FAST_LIB)) \
    $(call stamp,flow/eco/sequence.tcl) $(CLUSTER_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	$(CLUSTER_ENV) $(CLUSTER_CORNERS) CLUSTER_OUT=$(ECO_DIR) ECO_START=$(CLUSTER_DIR)/final.odb \
	  $(PNR_CMD) flow/eco/sequence.tcl > $(ECO_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/final.log; rm -f $@; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(call stamp,flow/cluster/gds_merge.py $(CLUSTER_ENGINE_GDS))
	klayout -zz -r flow/cluster/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CLUSTER_ENGINE_LEF)" \
	  -rd def_file=$(ECO_DIR)/final.def -rd top=dfa_cluster -rd cell_gds="$(CLUSTER_KIT_GDS)" \
	  -rd block_gds=$(CLUSTER_ENGINE_GDS) -rd allow_empty='fakeram_.*' -rd out=$@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }

.PHONY: eco-route eco-gds
eco-route: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# PICTURE
# The ECO's area of the routed cluster, committed with its run record. The viewer's GUI
# session ends with status 0 even where the script exits with 1, so the rule also reads
# the script's log: an error line, or no PICTURE line, fails it.
doc/images/eco_sequence.png: $(ECO_DIR)/final.odb $(call stamp,flow/eco/picture.tcl)
	@mkdir -p $(@D)
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" ENGINE_LEF=$(CLUSTER_ENGINE_LEF) \
	  ECO_DEF=$(ECO_DIR)/final.def PICTURE=$@ $(VIEW_GUI_CMD) flow/eco/picture.tcl \
	  > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; rm -f $@; exit 1; }
	! grep -i '^error' $(ECO_DIR)/logs/picture.log || { rm -f $@; exit 1; }
	grep '^PICTURE' $(ECO_DIR)/logs/picture.log
	test -s $@
