# POWER BY MODE
# The engine level is powered alone with the activity of u_engine0 in the cluster's runs.
# POWER_MODES_FROM names another build to read the sign-off runs, cell models and patched
# testbench from, such as a release run kept elsewhere.
POWER_MODES_FROM ?= $(BUILD)
POWER_MODES_DIR ?= $(BUILD)/power/modes
POWER_MODES_SIM := $(POWER_MODES_DIR)/sim
POWER_MODES_THREADS := 2
POWER_MODES_MIN_ANNOTATED := 0.95
POWER_MODES_SIM_SECONDS := 1800
POWER_MODES_SESSION_SECONDS := 900

.PHONY: power-modes power-modes-bad

power-modes: $(POWER_MODES_DIR)/summary.txt
	cat $<

# INPUTS
ifeq ($(POWER_MODES_FROM),$(BUILD))
POWER_MODES_NETLIST_engine = $(VERIFY_NETLIST_engine)
POWER_MODES_NETLIST_cluster = $(VERIFY_NETLIST_cluster)
POWER_MODES_SPEF_engine = $(VERIFY_SPEF_engine_typical)
POWER_MODES_SPEF_cluster = $(VERIFY_SPEF_cluster_typical)
else
POWER_MODES_NETLIST_engine = $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_engine)/layout/final.v
POWER_MODES_NETLIST_cluster = $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_cluster)/layout/final.v
POWER_MODES_SPEF_engine = $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_engine)/parasitics/TT.spef
POWER_MODES_SPEF_cluster = $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_cluster)/parasitics/TT.spef
endif
POWER_MODES_NETLISTS = $(POWER_MODES_NETLIST_engine) $(POWER_MODES_NETLIST_cluster)
POWER_MODES_REPORT_engine := $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_engine)/report.json
POWER_MODES_REPORT_cluster := $(POWER_MODES_FROM)/signoff/$(VERIFY_RUN_cluster)/report.json
POWER_MODES_LIBS := $(subst _SS_,_TT_,$(call kit_libs,RVT LVT)) $(VERIFY_SRAM_LIBS)
POWER_MODES_LIMITS := signoff/engine$(GRADE_LEVEL).limits.toml
POWER_MODES_KIT_MODELS := $(POWER_MODES_FROM)/verify/models/kit_cells.v
POWER_MODES_MODELS = $(POWER_MODES_KIT_MODELS) tb/models/ICGx1_ASAP7_75t_R.v $(strip $(VERIFY_SRAM_MODELS))
POWER_MODES_PACKAGE := $(call grade_rtl,rtl/dfa_pkg.sv)

# The 1 GHz grade's workload runs the testbench as the ECO patches it, and the 2K derivative's
# its own testbench with the models and defines of its latency run.
POWER_MODES_BENCH_1g := $(POWER_MODES_FROM)/eco/src/tb/dfa_cluster_tb.sv
POWER_MODES_BENCH_2k := tb_2k/dfa_cluster_2k_tb.sv
POWER_MODES_BENCH := $(or $(POWER_MODES_BENCH_$(GRADE)),tb/dfa_cluster_tb.sv)
POWER_MODES_BENCH_SOURCE := $(if $(and $(filter 1g,$(GRADE)),$(filter $(BUILD),$(POWER_MODES_FROM))),$(ECO_APPLIED),\
  $(POWER_MODES_BENCH))
POWER_MODES_BENCH_TOP := $(or $(VERIFY_LATENCY_BENCH),dfa_cluster_tb)

# BENCHES
# Every run dumps only the nets of the top and of each engine, so the sessions read
# them with -nets.
$(POWER_MODES_SIM)/physical.v $(POWER_MODES_SIM)/load_edges.txt &: $(POWER_MODES_NETLISTS) $(POWER_MODES_KIT_MODELS) \
    $(call stamp,verify/power_modes.py verify/netlist.py)
	@mkdir -p $(@D)
	python3 verify/power_modes.py bench-inputs --top dfa_cluster $(addprefix --netlist ,$(POWER_MODES_NETLISTS)) \
	  --models $(POWER_MODES_KIT_MODELS) --out $(@D)

ifeq ($(GRADE),2k)
$(POWER_MODES_SIM)/workload/files.f: $(VERIFY)/latency/files.f $(POWER_MODES_SIM)/physical.v
	@mkdir -p $(@D)
	{ printf '%s\n' $(POWER_MODES_KIT_MODELS) $(POWER_MODES_SIM)/physical.v $(POWER_MODES_NETLISTS) \
	    $(POWER_MODES_PACKAGE); \
	  grep -v '^rtl' $(VERIFY)/latency/files.f; echo verify/power_dump.sv; } > $@
	grep -q '^+' $@
else
$(POWER_MODES_SIM)/workload/files.f: $(POWER_MODES_BENCH_SOURCE) $(POWER_MODES_SIM)/physical.v $(call stamp,tb/files.f)
	@mkdir -p $(@D)
	{ printf '%s\n' $(POWER_MODES_KIT_MODELS) $(POWER_MODES_SIM)/physical.v $(POWER_MODES_NETLISTS) \
	    $(POWER_MODES_PACKAGE); \
	  grep -v '^rtl/' tb/files.f | sed 's#^tb/dfa_cluster_tb.sv$$#$(POWER_MODES_BENCH)#'; \
	  echo verify/power_dump.sv; } > $@
	grep -qx '$(POWER_MODES_BENCH)' $@
endif

$(POWER_MODES_SIM)/idle/files.f $(POWER_MODES_SIM)/shift/files.f: $(POWER_MODES_SIM)/physical.v
	@mkdir -p $(@D)
	printf '%s\n' $(POWER_MODES_MODELS) $(POWER_MODES_SIM)/physical.v $(POWER_MODES_NETLISTS) $(POWER_MODES_PACKAGE) \
	  verify/power_$(notdir $(@D))_tb.sv > $@

POWER_MODES_RUN_workload = --top $(POWER_MODES_BENCH_TOP) --top power_dump +test=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS)
POWER_MODES_RUN_idle = --top power_idle_tb +period_ns=$(GRADE_PERIOD_NS) \
  $(if $(filter 2k,$(GRADE)),$(call VERIFY_SIM_DEFINE,POINTER_HALVES))
POWER_MODES_RUN_shift = --top power_shift_tb -GLOAD_EDGES=$(file <$(POWER_MODES_SIM)/load_edges.txt)
POWER_MODES_PASS_workload := BENCH PASS
POWER_MODES_PASS_idle := POWER IDLE PASS
POWER_MODES_PASS_shift := POWER SHIFT PASS
POWER_MODES_SOURCES_workload := $(if $(filter 2k,$(GRADE)),model_2k/dfa_model_2k.sv,model/dfa_model.sv) verify/power_dump.sv
POWER_MODES_SOURCES_idle := verify/power_idle_tb.sv
POWER_MODES_SOURCES_shift := verify/power_shift_tb.sv
POWER_MODES_INPUTS_workload = $(POWER_MODES_BENCH_SOURCE)
POWER_MODES_INPUTS_idle :=
POWER_MODES_INPUTS_shift = $(POWER_MODES_SIM)/load_edges.txt

# power_modes_sim: mode. The shift's load length is read once it has been written.
define power_modes_sim
$(POWER_MODES_SIM)/$(1)/run.log: $(POWER_MODES_SIM)/$(1)/files.f $(POWER_MODES_NETLISTS) $(POWER_MODES_MODELS) \
    $(POWER_MODES_INPUTS_$(1)) $(call stamp,$(POWER_MODES_SOURCES_$(1)))
	rm -f $$(@D)/$(1).vcd
	start=$$$$(date +%s); \
	timeout $(POWER_MODES_SIM_SECONDS) $(VERIFY_NETLIST_SIM_CMD) -f $$(@D)/files.f $$(POWER_MODES_RUN_$(1)) \
	  +vcd=$$(@D)/$(1).vcd > $$@.tmp 2>&1 || { status=$$$$?; tail -20 $$@.tmp; \
	  echo "POWER FAIL the $(1) run ended with status $$$$status$$$$(test $$$$status = 124 && echo ', time-out')"; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/seconds.txt
	grep -q '^$(POWER_MODES_PASS_$(1))' $$@.tmp || { tail -20 $$@.tmp; echo "POWER FAIL the $(1) bench did not pass"; exit 1; }
	grep '^POWER WINDOW' $$@.tmp
	test -s $$(@D)/$(1).vcd || { echo "POWER FAIL the $(1) run wrote no dump"; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,workload idle shift,$(eval $(call power_modes_sim,$(mode))))

# SESSIONS
POWER_MODES_SCOPE_workload := $(POWER_MODES_BENCH_TOP)/dut
POWER_MODES_SCOPE_idle := power_idle_tb/dut
POWER_MODES_SCOPE_shift := power_shift_tb/dut
POWER_MODES_SCOPE_engine := /u_engine0
POWER_MODES_SCOPE_cluster :=
POWER_MODES_MODE_workload := func
POWER_MODES_MODE_idle := func
POWER_MODES_MODE_shift := scan_shift
POWER_MODES_TOP_engine := dfa_engine
POWER_MODES_TOP_cluster := dfa_cluster
POWER_MODES_LEVEL_NETLISTS_engine = $(POWER_MODES_NETLIST_engine)
POWER_MODES_LEVEL_NETLISTS_cluster = $(POWER_MODES_NETLISTS)
POWER_MODES_TOP_SPEF_engine = $(POWER_MODES_SPEF_engine)
POWER_MODES_TOP_SPEF_cluster = $(POWER_MODES_SPEF_cluster)
POWER_MODES_BLOCK_SPEF_engine :=
POWER_MODES_BLOCK_SPEF_cluster = $(POWER_MODES_SPEF_engine)

# power_modes_session: level, mode, scope, dump, report folder, and in place of the
# level's own, constraints and Liberty files. The bench's POWER WINDOW line gives the
# window and the clock period.
define power_modes_session
window=$$(sed -n 's/^POWER WINDOW \([0-9.]*\) \([0-9.]*\) ns, period \([0-9.]*\) ns.*/\1 \2 \3/p' \
	  $(POWER_MODES_SIM)/$(2)/run.log); \
	set -- $$window; \
	test $$# -eq 3 || { echo "POWER FAIL no window in $(POWER_MODES_SIM)/$(2)/run.log"; exit 1; }; \
	mkdir -p $(5); \
	VERIFY_DIR=verify THREADS=$(POWER_MODES_THREADS) INPUTS="$(POWER_MODES_LEVEL_NETLISTS_$(1)) \
	  $(POWER_MODES_TOP_SPEF_$(1)) $(POWER_MODES_BLOCK_SPEF_$(1))" TOP=$(POWER_MODES_TOP_$(1)) \
	  NETLISTS="$(POWER_MODES_LEVEL_NETLISTS_$(1))" TOP_SPEF=$(POWER_MODES_TOP_SPEF_$(1)) \
	  BLOCK_SPEF=$(POWER_MODES_BLOCK_SPEF_$(1)) \
	  SDC=$(or $(strip $(6)),$(call level_sdc,$(1),$(POWER_MODES_MODE_$(2)))) \
	  LIBERTY="$(strip $(or $(7),$(POWER_MODES_LIBS)))" VCD=$(strip $(4)) SCOPE=$(strip $(3)) WINDOW_NS="$$1 $$2" PERIOD_NS=$$3 \
	  MIN_ANNOTATED=$(POWER_MODES_MIN_ANNOTATED) REPORT_DIR=$(strip $(5)) \
	  timeout $(POWER_MODES_SESSION_SECONDS) $(VERIFY_PNR_CMD) verify/power_modes.tcl > $(5)/power.log 2>&1
endef

# power_modes_level: level, mode
define power_modes_level
$(POWER_MODES_DIR)/$(1)/$(2)/summary.txt: $(POWER_MODES_SIM)/$(2)/run.log $(POWER_MODES_LEVEL_NETLISTS_$(1)) \
    $(POWER_MODES_TOP_SPEF_$(1)) $(POWER_MODES_BLOCK_SPEF_$(1)) \
    $(call stamp,verify/power_modes.tcl verify/load_levels.tcl $(call level_sdc,$(1),$(POWER_MODES_MODE_$(2))))
	start=$$$$(date +%s); \
	$$(call power_modes_session,$(1),$(2),$(POWER_MODES_SCOPE_$(2))$(POWER_MODES_SCOPE_$(1)),\
	  $(POWER_MODES_SIM)/$(2)/$(2).vcd,$$(@D)) \
	  || { status=$$$$?; cat $$@ 2>/dev/null; tail -5 $$(@D)/power.log; mv -f $$@ $$(@D)/failed.txt 2>/dev/null; \
	  echo "POWER FAIL the $(1) session on $(2) ended with status $$$$status$$$$(test $$$$status = 124 && echo ', time-out')"; \
	  exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/seconds.txt
	grep '^pins\|^POWER' $$@
endef
$(foreach level,engine cluster,$(foreach mode,workload idle shift,$(eval $(call power_modes_level,$(level),$(mode)))))

# SUMMARY
POWER_MODES_LEVELS := $(foreach level,engine cluster,$(foreach mode,workload idle shift,\
  $(POWER_MODES_DIR)/$(level)/$(mode)/summary.txt))

$(POWER_MODES_DIR)/summary.txt: $(POWER_MODES_LEVELS) $(POWER_MODES_LIMITS) $(call stamp,verify/power_modes.py)
	python3 verify/power_modes.py summary --dir $(POWER_MODES_DIR) --grade $(GRADE) \
	  --source "$(POWER_MODES_FROM)/signoff" --limits $(POWER_MODES_LIMITS) \
	  --signoff-engine $(POWER_MODES_REPORT_engine) --signoff-cluster $(POWER_MODES_REPORT_cluster) --out $@

# BAD INPUTS
# Each session and bench once more on an input it must refuse. The sessions read the
# idle dump at the engine level: under a scope that the dump does not hold, under the
# cluster's scope, where engine nets match only top nets that happen to share their
# numbered names, from a dump that does not exist, with the 10 ns shift constraints, and
# without the LVT cells' Liberty. The idle bench gets 20 cycles for the drain, so the
# window opens with records and credits in flight, and the shift opens its window after
# 100 edges, before the chains are loaded.
POWER_MODES_BAD := $(POWER_MODES_DIR)/bad

# power_modes_bad_session: name, what it shows, then the session's arguments
define power_modes_bad_session
	@echo "power: the engine level $(2)"
	if $(call power_modes_session,engine,idle,$(3),$(4),$(POWER_MODES_BAD)/$(1),$(5),$(6)); then exit 1; fi
	grep '^POWER FAIL' $(POWER_MODES_BAD)/$(1)/summary.txt
endef

# power_modes_bad_bench: name, mode, arguments of the run, the bench's failure
define power_modes_bad_bench
	@mkdir -p $(POWER_MODES_BAD)/$(1)
	if $(VERIFY_NETLIST_SIM_CMD) -f $(POWER_MODES_SIM)/$(2)/files.f $(3) \
	  +vcd=$(POWER_MODES_BAD)/$(1)/$(2).vcd > $(POWER_MODES_BAD)/$(1)/run.log 2>&1; then exit 1; fi
	grep -m 3 '^$(4)' $(POWER_MODES_BAD)/$(1)/run.log
	! grep -q '^$(POWER_MODES_PASS_$(2))' $(POWER_MODES_BAD)/$(1)/run.log
endef

power-modes-bad: $(POWER_MODES_SIM)/idle/run.log $(POWER_MODES_SIM)/shift/files.f
	$(call power_modes_bad_session,scope,under power_idle_tb/u_engine0,power_idle_tb/u_engine0,\
	  $(POWER_MODES_SIM)/idle/idle.vcd)
	$(call power_modes_bad_session,level,under power_idle_tb/dut,power_idle_tb/dut,$(POWER_MODES_SIM)/idle/idle.vcd)
	grep '^pins' $(POWER_MODES_BAD)/level/summary.txt
	$(call power_modes_bad_session,missing,on a dump that does not exist,power_idle_tb/dut/u_engine0,\
	  $(POWER_MODES_BAD)/missing.vcd)
	$(call power_modes_bad_session,clock,with the shift constraints,power_idle_tb/dut/u_engine0,\
	  $(POWER_MODES_SIM)/idle/idle.vcd,$(call level_sdc,engine,scan_shift))
	$(call power_modes_bad_session,liberty,without the LVT Liberty,power_idle_tb/dut/u_engine0,\
	  $(POWER_MODES_SIM)/idle/idle.vcd,,$(subst _SS_,_TT_,$(call kit_libs,RVT)) $(VERIFY_SRAM_LIBS))
	@echo "power: the idle bench with 20 cycles for the drain"
	$(call power_modes_bad_bench,drain,idle,$(POWER_MODES_RUN_idle) -GDRAIN_LIMIT=20,POWER IDLE FAIL)
	@echo "power: the shift bench with its window after 100 edges"
	$(call power_modes_bad_bench,load,shift,--top power_shift_tb -GLOAD_EDGES=100,POWER SHIFT FAIL)
	@echo "every power session and bench refused its bad input"
