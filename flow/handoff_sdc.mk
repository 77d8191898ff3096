# HAND-OFF CONSTRAINTS
# Each level's sign-off constraints with the port budgets' reference register written
# out, one file for each mode and corner, because the register nearest the mean clock
# arrival differs between corners. The open timer resolves it from the hand-off netlist
# and parasitics with one corner loaded (tools/README.rst says which tool runs it).
HANDOFF_SDC_MODES := func scan_shift

# SEQUENTIAL LIBRARIES
# With scan_en held high, the timer passes no rising edge through the kit's clock gate,
# whose first falling arc from CLK carries the condition "(ENA) + (!ENA * SE)", so every
# gated register would lose its clock in scan shift. These copies drop that one condition
# in each ICG cell, and the rule stops unless exactly one is dropped per cell.
HANDOFF_LIBERTY := $(HANDOFF)/scratch/liberty

$(HANDOFF_LIBERTY)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^<')" -eq "$$(grep -c 'cell (ICG' $<)"
	mv $@.tmp $@

handoff_sdc_libs = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_SDC_LIBS_slow = $(call handoff_sdc_libs,$(SLOW_LIBS))
HANDOFF_SDC_LIBS_typical = $(call handoff_sdc_libs,$(TYPICAL_LIBS))
HANDOFF_SDC_LIBS_fast = $(call handoff_sdc_libs,$(FAST_LIBS))

# LEVEL SESSIONS
# The cluster reads the engines as their hand-off abstract and timing view of the corner.
# Each hand-off folder is timed as its level, so the ECO's cluster reads the cluster's
# constraints and engine views.
HANDOFF_SDC_LEFS_engine = $(CELL_LEFS)
HANDOFF_SDC_LEFS_cluster = $(CELL_LEFS) $(HANDOFF)/engine/dfa_engine.lef
HANDOFF_SDC_VIEWS_cluster_slow = $(HANDOFF)/engine/dfa_engine_slow.lib
HANDOFF_SDC_VIEWS_cluster_typical = $(HANDOFF)/engine/dfa_engine_typical.lib
HANDOFF_SDC_VIEWS_cluster_fast = $(HANDOFF)/engine/dfa_engine_fast.lib

# Arguments: folder, corner.
handoff_sdc_inputs = $(call handoff_design,$(1)).v $(call handoff_design,$(1)).spef $(HANDOFF_SDC_LIBS_$(2)) \
  $(HANDOFF_SDC_VIEWS_$(HANDOFF_LEVEL_$(1))_$(2)) $(filter $(HANDOFF)/%,$(HANDOFF_SDC_LEFS_$(HANDOFF_LEVEL_$(1))))
handoff_sdc_env = THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(HANDOFF_SDC_LEFS_$(HANDOFF_LEVEL_$(1)))" \
  LIBERTY="$(HANDOFF_SDC_LIBS_$(2)) $(HANDOFF_SDC_VIEWS_$(HANDOFF_LEVEL_$(1))_$(2))" DESIGN=dfa_$(HANDOFF_LEVEL_$(1)) \
  NETLIST=$(call handoff_design,$(1)).v SPEF=$(call handoff_design,$(1)).spef

# handoff_sdc: folder, mode, corner
define handoff_sdc
$(call handoff_design,$(1))_$(2)_$(3).sdc: $$(call handoff_sdc_inputs,$(1),$(3)) \
    $$(call stamp,$(call level_sdc,$(HANDOFF_LEVEL_$(1)),$(2)) flow/common/handoff_sdc.tcl)
	@mkdir -p $(HANDOFF)/logs
	$$(call handoff_sdc_env,$(1),$(3)) SIGNOFF_SDC=$(call level_sdc,$(HANDOFF_LEVEL_$(1)),$(2)) CORNER=$(3) OUT_SDC=$$@.tmp \
	  $$(HANDOFF_STA_CMD) flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log; rm -f $$@.tmp; exit 1; }
	grep '^WROTE' $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log
	mv $$@.tmp $$@
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(folder),$(mode),$(corner))))))

# CHECK
# Each folder, mode and corner is timed twice from the hand-off files alone, once with the
# hand-off SDC and once with the sign-off SDC, whose SDC procedures resolve the reference in the
# same session. Worst setup and hold must agree within 0.05 ps. A session that fails
# records its error, so that the table shows it and the check fails.
HANDOFF_SDC_CHECK := $(CHECK_DIR)/handoff_sdc
HANDOFF_SDC_ROWS := $(foreach folder,$(HANDOFF_FOLDERS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(folder)_$(mode)_$(corner))))
HANDOFF_SDC_TABLE = tclsh flow/common/handoff_sdc_table.tcl

# Arguments: folder, mode, corner, the constraints' kind (handoff or signoff), SDC, result file.
define handoff_sdc_session
	@mkdir -p $(dir $(6))
	@echo "timing $(1) $(2) $(3) with the $(4) SDC $(5)"
	@$(call handoff_sdc_env,$(1),$(3)) KIND=$(4) SDC=$(5) RESULT=$(6) \
	  $(HANDOFF_STA_CMD) flow/common/check_handoff_sdc.tcl > $(basename $(6)).log 2>&1 \
	  || { grep -m 1 -E '^(Error|\[ERROR)' $(basename $(6)).log || echo "session stopped"; } \
	  | sed 's/^/error /' > $(6)
endef

# handoff_sdc_check: folder, mode, corner
define handoff_sdc_check
$(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3)_handoff.txt: $(call handoff_design,$(1))_$(2)_$(3).sdc \
    $$(call handoff_sdc_inputs,$(1),$(3)) $$(call stamp,flow/common/check_handoff_sdc.tcl)
	$$(call handoff_sdc_session,$(1),$(2),$(3),handoff,$(call handoff_design,$(1))_$(2)_$(3).sdc,$$@)

$(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3)_signoff.txt: $$(call handoff_sdc_inputs,$(1),$(3)) \
    $$(call stamp,$(call level_sdc,$(HANDOFF_LEVEL_$(1)),$(2)) flow/common/check_handoff_sdc.tcl)
	$$(call handoff_sdc_session,$(1),$(2),$(3),signoff,$(call level_sdc,$(HANDOFF_LEVEL_$(1)),$(2)),$$@)
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_check,$(folder),$(mode),$(corner))))))

.PHONY: handoff-sdc-check handoff-sdc-bad
handoff-sdc-check: $(foreach row,$(HANDOFF_SDC_ROWS),$(HANDOFF_SDC_CHECK)/$(row)_handoff.txt \
    $(HANDOFF_SDC_CHECK)/$(row)_signoff.txt) $(call stamp,flow/common/handoff_sdc_table.tcl)
	$(HANDOFF_SDC_TABLE) $(HANDOFF_SDC_CHECK) $(HANDOFF_SDC_ROWS) | tee $(HANDOFF_SDC_CHECK)/table.txt

# BAD INPUT
# The check once more, with the engine's slow functional row timed from a hand-off SDC that
# still sources the sign-off SDC procedures. The target fails if the check passes it.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_CHECK)/bad
HANDOFF_SDC_BAD_CASE := tests/cases/engine_func_slow_sourced.sdc

handoff-sdc-bad: $(HANDOFF_SDC_CHECK)/engine_func_slow_signoff.txt
	@mkdir -p $(HANDOFF_SDC_BAD)
	cp $< $(HANDOFF_SDC_BAD)/
	$(call handoff_sdc_session,engine,func,slow,handoff,$(HANDOFF_SDC_BAD_CASE),$(HANDOFF_SDC_BAD)/engine_func_slow_handoff.txt)
	if $(HANDOFF_SDC_TABLE) $(HANDOFF_SDC_BAD) engine_func_slow > $(HANDOFF_SDC_BAD)/table.txt; then exit 1; fi
	cat $(HANDOFF_SDC_BAD)/table.txt
	grep -q 'does not stand alone: line 4 calls source' $(HANDOFF_SDC_BAD)/table.txt
