# HOLD CELLS BY GROUP
# HOLD_CELLS_BUILD names another build folder to read, such as a release's.
HOLD_CELLS_BUILD ?= $(BUILD)
HOLD_CELLS_DIR ?= $(BUILD)/hold_cells
HOLD_CELLS_ENGINE_VIEWS = $(HOLD_CELLS_BUILD)/engine/views
HOLD_CELLS_SDC = $(call level_sdc,cluster,func)
HOLD_CELLS_NETLIST = $(HOLD_CELLS_BUILD)/signoff/$(VERIFY_RUN_cluster)/layout/final.v
HOLD_CELLS_SPEF = $(HOLD_CELLS_BUILD)/signoff/$(VERIFY_RUN_cluster)/parasitics/FF.spef
# The stage views report arrivals at this corner. HOLD_CELLS_WIRED_REFERENCE=1 has them read the
# constraints after the wire estimates, so that the input budgets' reference is chosen on the
# wires, as sign-off chooses it.
HOLD_CELLS_CORNER ?= fast
HOLD_CELLS_WIRED_REFERENCE ?= 0

HOLD_CELLS_SIGNOFF_ENV = CORNERS=fast REPORT_CORNER=fast \
  LIBERTY_FAST="$(VERIFY_LIBS_fast) $(HOLD_CELLS_ENGINE_VIEWS)/dfa_engine_fast.lib" \
  NETLISTS=$(HOLD_CELLS_NETLIST) SPEF_FAST=$(HOLD_CELLS_SPEF)
# The stage views take both corners and the wires of the stage whose repair put the cells in.
HOLD_CELLS_STAGE_ENV = CORNERS="slow fast" REPORT_CORNER=$(HOLD_CELLS_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
  LIBERTY_SLOW="$(SLOW_LIBS) $(HOLD_CELLS_ENGINE_VIEWS)/dfa_engine_slow.lib" \
  LIBERTY_FAST="$(CLUSTER_FAST_LIBS) $(HOLD_CELLS_ENGINE_VIEWS)/dfa_engine_fast.lib" \
  CELL_LEFS="$(CELL_LEFS) $(HOLD_CELLS_ENGINE_VIEWS)/dfa_engine.lef" WIRED_REFERENCE=$(HOLD_CELLS_WIRED_REFERENCE)
HOLD_CELLS_REPAIR_ENV = $(HOLD_CELLS_STAGE_ENV) LEVEL_DB=$(HOLD_CELLS_BUILD)/cluster/8_repair.odb WIRES=placement
HOLD_CELLS_ROUTE_ENV = $(HOLD_CELLS_STAGE_ENV) LEVEL_DB=$(HOLD_CELLS_BUILD)/cluster/9_global_route.odb \
  WIRES=global_routing
HOLD_CELLS_VIEWS := repair route signoff

# hold_cells_run: session settings, report folder
define hold_cells_run
	@mkdir -p $(2)
	rm -f $(2)/hold_cells.txt
	THREADS=$(VERIFY_THREADS) TOP=dfa_cluster SDC=$(HOLD_CELLS_SDC) OUT_DIR=$(2) $(1) \
	  $(VERIFY_PNR_CMD) verify/hold_cells.tcl > $(2)/session.log 2>&1 || { tail -5 $(2)/session.log; exit 1; }
	grep -q '^HOLD CELLS ' $(2)/hold_cells.txt
endef

.PHONY: hold-cells hold-cells-bad
hold-cells: $(foreach view,$(HOLD_CELLS_VIEWS),$(HOLD_CELLS_DIR)/$(view)/hold_cells.txt)
	grep -h '^HOLD CELLS\|^hold cells of' $^

# The reports are written again at every call, and their inputs are named, not made, so that
# another build folder is only read. A view whose run is missing fails in the session.
$(HOLD_CELLS_DIR)/repair/hold_cells.txt: FORCE
	$(call hold_cells_run,$(HOLD_CELLS_REPAIR_ENV),$(@D))

$(HOLD_CELLS_DIR)/route/hold_cells.txt: FORCE
	$(call hold_cells_run,$(HOLD_CELLS_ROUTE_ENV),$(@D))

$(HOLD_CELLS_DIR)/signoff/hold_cells.txt: FORCE
	$(call hold_cells_run,$(HOLD_CELLS_SIGNOFF_ENV),$(@D))

# BAD INPUTS
# The sign-off view once without its parasitics, and once with an input delay on the falling
# edge, which the reader of the timer's constraints does not know. Both sessions must fail.
hold-cells-bad:
	@mkdir -p $(HOLD_CELLS_DIR)/bad
	if THREADS=$(VERIFY_THREADS) TOP=dfa_cluster SDC=$(HOLD_CELLS_SDC) OUT_DIR=$(HOLD_CELLS_DIR)/bad/spef \
	  $(HOLD_CELLS_SIGNOFF_ENV) SPEF_FAST=$(HOLD_CELLS_DIR)/bad/missing.spef \
	  $(VERIFY_PNR_CMD) verify/hold_cells.tcl > $(HOLD_CELLS_DIR)/bad/spef.log 2>&1; then exit 1; fi
	grep 'missing input' $(HOLD_CELLS_DIR)/bad/spef.log
	{ cat $(HOLD_CELLS_SDC); echo 'set_input_delay 0 -clock clk -clock_fall -add_delay [get_ports scan_en]'; } \
	  > $(HOLD_CELLS_DIR)/bad/falling.sdc
	if THREADS=$(VERIFY_THREADS) TOP=dfa_cluster SDC=$(HOLD_CELLS_DIR)/bad/falling.sdc OUT_DIR=$(HOLD_CELLS_DIR)/bad/sdc \
	  $(HOLD_CELLS_SIGNOFF_ENV) $(VERIFY_PNR_CMD) verify/hold_cells.tcl > $(HOLD_CELLS_DIR)/bad/sdc.log 2>&1; then \
	  exit 1; fi
	grep 'not understood' $(HOLD_CELLS_DIR)/bad/sdc.log
	@echo "the hold cell report refused both bad inputs"
