# PROJECT CHECKS
include tools/verify.mk

VERIFY := $(BUILD)/verify
VERIFY_THREADS := 2

.PHONY: verify verify-scan verify-reset verify-flat verify-clock verify-latency verify-bad verify-eco verify-eco-bad

# The 1 GHz grade registers cluster_id. It and the 2K derivative gate their banks and
# contexts by cases that their own runs count.
VERIFY_GRADE_CHECKS := $(if $(filter 1g,$(GRADE)),verify-cluster-id) $(if $(filter 1g 2k,$(GRADE)),verify-gate-cases)

verify: verify-scan verify-reset verify-flat verify-clock verify-latency $(VERIFY_GRADE_CHECKS)

# LEVEL INPUTS
# A full sign-off run leaves each level's final netlist and parasitics under
# build/signoff/RUN. Until then both are written here from the level's latest database,
# extracted where it is routed and estimated from the placement where it is only placed.
# The third level, eco, is the cluster after the match sequence ECO.
VERIFY_SIGNOFF := $(BUILD)/signoff
VERIFY_RUN_engine := engine$(GRADE_LEVEL)
VERIFY_RUN_cluster := cluster$(GRADE_LEVEL)
VERIFY_RUN_eco := cluster_eco
VERIFY_DB_engine := $(firstword $(wildcard $(BUILD)/engine/final.odb $(BUILD)/engine/9_place.odb))
VERIFY_DB_cluster := $(firstword $(wildcard $(BUILD)/cluster/final.odb $(BUILD)/cluster/5_place.odb))
VERIFY_DB_eco := $(wildcard $(BUILD)/eco/final.odb)
VERIFY_LEFS_engine = $(CELL_LEFS) $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
VERIFY_LEFS_cluster = $(VERIFY_LEFS_engine) $(CLUSTER_ENGINE_LEF)
VERIFY_LEFS_eco = $(VERIFY_LEFS_cluster)

# A sign-off run counts once it has written the netlist and every corner's parasitics.
define verify_level
ifeq ($(words $(wildcard $(addprefix $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))/,layout/final.v parasitics/SS.spef \
    parasitics/TT.spef parasitics/FF.spef))),4)
VERIFY_NETLIST_$(1) := $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))/layout/final.v
VERIFY_SPEF_$(1)_slow := $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))/parasitics/SS.spef
VERIFY_SPEF_$(1)_typical := $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))/parasitics/TT.spef
VERIFY_SPEF_$(1)_fast := $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))/parasitics/FF.spef
VERIFY_SOURCE_$(1) := $(1) from the sign-off run in $(VERIFY_SIGNOFF)/$(VERIFY_RUN_$(1))
else
VERIFY_NETLIST_$(1) := $(VERIFY)/views/$(1)/final.v
VERIFY_SPEF_$(1)_slow := $(VERIFY)/views/$(1)/parasitics.spef
VERIFY_SPEF_$(1)_typical := $(VERIFY)/views/$(1)/parasitics.spef
VERIFY_SPEF_$(1)_fast := $(VERIFY)/views/$(1)/parasitics.spef
VERIFY_SOURCE_$(1) := $(1) from $(VERIFY_DB_$(1))

# The database is followed by its content stamp, so that a check never starts the flow.
$(VERIFY)/views/$(1)/final.v $(VERIFY)/views/$(1)/parasitics.spef &: \
    $(call stamp,$(VERIFY_DB_$(1)) verify/level_views.tcl)
	@test -n "$(VERIFY_DB_$(1))" || { echo "no database of the $(1) to verify"; exit 1; }
	@mkdir -p $$(@D)
	THREADS=$(VERIFY_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$$(VERIFY_LEFS_$(1))" \
	  LIBERTY="$(SLOW_LIBS)" LEVEL_DB=$(VERIFY_DB_$(1)) OUT_NETLIST=$(VERIFY)/views/$(1)/final.v \
	  OUT_SPEF=$(VERIFY)/views/$(1)/parasitics.spef \
	  $(VERIFY_PNR_CMD) verify/level_views.tcl > $$(@D)/views.log 2>&1 || { tail -20 $$(@D)/views.log; exit 1; }
	grep '^VIEWS' $$(@D)/views.log
endif
endef
$(foreach level,engine cluster eco,$(eval $(call verify_level,$(level))))

VERIFY_TOP_engine := dfa_engine
VERIFY_TOP_cluster := dfa_cluster
VERIFY_TOP_eco := dfa_cluster
VERIFY_NETLISTS_engine = $(VERIFY_NETLIST_engine)
VERIFY_NETLISTS_cluster = $(VERIFY_NETLIST_engine) $(VERIFY_NETLIST_cluster)
VERIFY_NETLISTS_eco = $(VERIFY_NETLIST_engine) $(VERIFY_NETLIST_eco)

# CELL MODELS
# The scan shift runs on functional models built from the kit's Liberty files, the reset on
# the kit's behavioural models. The clock gate and the SRAMs, whose Liberty gives no
# function, take the testbenches' own models in both.
VERIFY_SRAM_MODELS := tb/models/fakeram_256x128.v $(if $(filter 2k,$(GRADE)),tb_2k/models/fakeram7_256x256.v)
VERIFY_MODELS := $(VERIFY)/models/cells.v tb/models/ICGx1_ASAP7_75t_R.v $(VERIFY_SRAM_MODELS)
VERIFY_KIT_MODELS := $(VERIFY)/models/kit_cells.v tb/models/ICGx1_ASAP7_75t_R.v $(VERIFY_SRAM_MODELS)

$(VERIFY)/models/kit_cells.v: $(call stamp,verify/kit_models.py)
	@mkdir -p $(@D)
	python3 verify/kit_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(VERIFY)/models/cells.v: $(call kit_libs,RVT LVT SLVT)
	@mkdir -p $(@D)/liberty
	for lib in $^; do zcat -f $$lib > $(@D)/liberty/$$(basename $$lib .gz); done
	TMPDIR=/tmp yosys -q -l $(@D)/models.log \
	  -p "$$(for lib in $(@D)/liberty/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) write_verilog -noattr $@"

# SCAN SHIFT
# Each chain is traced in the netlist, loaded with a random pattern through scan_in,
# compared flop by flop with its polarity, and unloaded through scan_out.
verify-scan: $(VERIFY)/scan/engine/scan.log $(VERIFY)/scan/cluster/scan.log
	grep -h '^SCAN chains' $^

define verify_scan
$(VERIFY)/scan/$(1)/scan.log: $(VERIFY_NETLISTS_$(1)) $(VERIFY)/models/cells.v \
    $(call stamp,verify/scan_shift.py verify/netlist.py $(VERIFY_MODELS))
	@mkdir -p $$(@D)
	echo "$(VERIFY_NETLISTS_$(1))" > $$(@D)/inputs.txt
	python3 verify/scan_shift.py --top $(VERIFY_TOP_$(1)) $$(addprefix --netlist ,$(VERIFY_NETLISTS_$(1))) \
	  --models $(VERIFY)/models/cells.v --out $$(@D) | tee $$(@D)/trace.txt
	printf '%s\n' $(VERIFY_MODELS) $$(@D)/physical.v $(VERIFY_NETLISTS_$(1)) $$(@D)/scan_shift_tb.sv > $$(@D)/files.f
	$(VERIFY_NETLIST_SIM_CMD) -f $$(@D)/files.f --top scan_shift_tb > $$@.tmp 2>&1 || { tail -25 $$@.tmp; exit 1; }
	grep -q '^SCAN PASS' $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach level,engine cluster eco,$(eval $(call verify_scan,$(level))))

# FOUR-STATE RESET
# rst_n is held low for the four edges that the specification asks, then the level idles.
# Every valid output, and each lane's valid bit of west_credit, must be known from the
# fourth low edge on. After the ECO the sequence number in match_data[61:59] must be too.
verify-reset: $(VERIFY)/reset/engine/reset.log $(VERIFY)/reset/cluster/reset.log
	grep -h '^RESET after' $^

# The SRAM and context clock gates of the 1 GHz grade and the 2K derivative, and the
# derivative's gate of the pointer staging register, must have a known enable once the
# reset has taken. The 900 MHz engine has none of these gates.
VERIFY_RESET_GATES_1g := $(foreach gate,pointer even odd,u_gate_$(gate).u_icg) \
  $(foreach context,0 1 2 3 4 5 6 7 8 9 10 11,u_store.g_context[$(context)].u_context_gate.u_icg)
VERIFY_RESET_GATES_2k := $(VERIFY_RESET_GATES_1g) u_table_write.u_gate_staged.u_icg
VERIFY_RESET_GATES_engine := $(VERIFY_RESET_GATES_$(GRADE))
VERIFY_RESET_FLAGS_engine := $(foreach gate,$(VERIFY_RESET_GATES_engine),--internal '$(gate)/ENA')

# The RTL of the 1 GHz grade and of the 2K derivative drives the sequence number.
VERIFY_SEQUENCE_RTL := $(filter 1g 2k,$(GRADE))
VERIFY_RESET_FLAGS_cluster := --control 'west_credit[7]' --control 'west_credit[15]' --control 'west_credit[23]' \
  --control 'west_credit[31]' $(if $(VERIFY_SEQUENCE_RTL),--control 'match_data[59]' --control 'match_data[60]' \
  --control 'match_data[61]')
VERIFY_RESET_FLAGS_eco := $(VERIFY_RESET_FLAGS_cluster) --control 'match_data[59]' --control 'match_data[60]' \
  --control 'match_data[61]'

define verify_reset
$(VERIFY)/reset/$(1)/reset.log: $(VERIFY_NETLISTS_$(1)) $(VERIFY)/models/kit_cells.v \
    $(call stamp,verify/reset_x.py verify/netlist.py $(VERIFY_KIT_MODELS))
	@mkdir -p $$(@D)
	python3 verify/reset_x.py --top $(VERIFY_TOP_$(1)) $$(addprefix --netlist ,$(VERIFY_NETLISTS_$(1))) \
	  --models $(VERIFY)/models/kit_cells.v --out $$(@D) $(VERIFY_RESET_FLAGS_$(1))
	printf '%s\n' $(VERIFY_KIT_MODELS) $$(@D)/physical.v $(VERIFY_NETLISTS_$(1)) $$(@D)/reset_x_tb.sv > $$(@D)/files.f
	$(VERIFY_NETLIST_SIM_CMD) -f $$(@D)/files.f --top reset_x_tb > $$@.tmp 2>&1 || { tail -25 $$@.tmp; exit 1; }
	grep -q '^RESET PASS' $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach level,engine cluster eco,$(eval $(call verify_reset,$(level))))

# FLAT TIMING
# Both levels' netlists and parasitics in one session, the engines' by instance path,
# for each mode at every corner, one corner a session.
VERIFY_SRAM_LIBS := $(foreach sram,$(GRADE_SRAMS),$(KIT_LIB)/$(sram).lib)
VERIFY_LIBS_slow = $(call kit_libs,RVT LVT SLVT) $(VERIFY_SRAM_LIBS)
VERIFY_LIBS_typical = $(subst _SS_,_TT_,$(call kit_libs,RVT LVT SLVT)) $(VERIFY_SRAM_LIBS)
VERIFY_LIBS_fast = $(subst _SS_,_FF_,$(call kit_libs,RVT LVT SLVT)) $(VERIFY_SRAM_LIBS)

VERIFY_SDC_func := $(call level_sdc,cluster,func)
VERIFY_SDC_scan_shift := $(call level_sdc,cluster,scan_shift)

# Engine port budgets of each mode, from the grade's engine constraints. Only the valids
# reach another engine through the top (a station's or collector's ready), so the
# launch side of such a path takes the valids' budget.
ifeq ($(GRADE),1g)
VERIFY_BUDGETS_func := chunk_* 500 rst_n 500 match_ready 630 credit_ready 630 scan_in 500 \
  match_valid 785 match_data* 500 credit_valid 785 credit_context* 500 scan_out 730
VERIFY_OUTPUT_BUDGET_func := 785
else
VERIFY_BUDGETS_func := chunk_* 555 rst_n 555 match_ready 722 credit_ready 722 scan_in 555 \
  match_valid 850 match_data* 555 credit_valid 850 credit_context* 555 scan_out 780
VERIFY_OUTPUT_BUDGET_func := 850
endif
VERIFY_BUDGETS_scan_shift := chunk_* 4000 rst_n 4000 match_ready 4000 credit_ready 4000 scan_in 4000 \
  match_valid 8000 match_data* 4000 credit_valid 8000 credit_context* 4000 scan_out 4500
VERIFY_OUTPUT_BUDGET_scan_shift := 8000

VERIFY_TIMING_ENV = VERIFY_DIR=verify THREADS=$(VERIFY_THREADS)
VERIFY_INPUTS_engine = INPUTS="$(VERIFY_SOURCE_engine)"
VERIFY_INPUTS_cluster = INPUTS="$(VERIFY_SOURCE_engine); $(VERIFY_SOURCE_cluster)"
VERIFY_INPUTS_eco = INPUTS="$(VERIFY_SOURCE_engine); $(VERIFY_SOURCE_eco)"

VERIFY_FLAT_cluster := $(VERIFY)/flat
VERIFY_FLAT_eco := $(VERIFY)/flat/eco
verify_flat_reports = $(foreach mode,func scan_shift,$(foreach corner,slow typical fast,\
  $(VERIFY_FLAT_$(1))/$(mode)_$(corner)/summary.txt))

verify-flat: $(call verify_flat_reports,cluster)
	grep -h '^flat\|^FLAT' $^

# verify_flat: top level, mode, corner
define verify_flat
$(VERIFY_FLAT_$(1))/$(2)_$(3)/summary.txt: $(VERIFY_NETLISTS_$(1)) $(VERIFY_SPEF_engine_$(3)) $(VERIFY_SPEF_$(1)_$(3)) \
    $(call stamp,verify/flat_timing.tcl verify/load_levels.tcl $(VERIFY_SDC_$(2)))
	@mkdir -p $$(@D)
	$(VERIFY_TIMING_ENV) $(VERIFY_INPUTS_$(1)) TOP=dfa_cluster MODE=$(2) CORNER=$(3) REPORT_DIR=$$(@D) \
	  NETLISTS="$(VERIFY_NETLISTS_$(1))" TOP_SPEF=$(VERIFY_SPEF_$(1)_$(3)) \
	  BLOCK_SPEF=$(VERIFY_SPEF_engine_$(3)) SDC=$(VERIFY_SDC_$(2)) LIBERTY="$$(VERIFY_LIBS_$(3))" \
	  BUDGETS="$(VERIFY_BUDGETS_$(2))" OUTPUT_BUDGET=$(VERIFY_OUTPUT_BUDGET_$(2)) \
	  $(VERIFY_PNR_CMD) verify/flat_timing.tcl > $$(@D)/timing.log 2>&1 \
	  || { sed -n '/^flat/,$$$$p' $$@ 2>/dev/null || tail -20 $$(@D)/timing.log; mv -f $$@ $$(@D)/failed.txt; exit 1; }
endef
$(foreach level,cluster eco,$(foreach mode,func scan_shift,$(foreach corner,slow typical fast,\
  $(eval $(call verify_flat,$(level),$(mode),$(corner))))))

# CLOCK INSERTION AND SKEW
# Each level's registers; at the cluster also those on both sides of each engine boundary
# and on the west and east ports.
VERIFY_PORT_GROUPS_engine := input {chunk_* rst_n match_ready credit_ready} - \
  output - {match_valid match_data* credit_valid credit_context*}
VERIFY_PORT_GROUPS_cluster := west {west_*} {west_credit*} east {east_credit* match_ready} {east_* match_*}
VERIFY_PORT_GROUPS_eco := $(VERIFY_PORT_GROUPS_cluster)
VERIFY_SDC_engine := $(call level_sdc,engine,func)
VERIFY_SDC_cluster := $(call level_sdc,cluster,func)
VERIFY_SDC_eco := sdc/cluster_func.sdc

verify-clock: $(foreach level,engine cluster,$(foreach corner,slow fast,$(VERIFY)/clock/$(level)_$(corner)/summary.txt))
	grep -h '^clock\|^CLOCK' $^

# verify_clock: level, corner
define verify_clock
$(VERIFY)/clock/$(1)_$(2)/summary.txt: $(VERIFY_NETLISTS_$(1)) $(VERIFY_SPEF_engine_$(2)) $(VERIFY_SPEF_$(1)_$(2)) \
    $(call stamp,verify/clock_skew.tcl verify/load_levels.tcl $(VERIFY_SDC_$(1)))
	@mkdir -p $$(@D)
	$(VERIFY_TIMING_ENV) $(VERIFY_INPUTS_$(1)) TOP=$(VERIFY_TOP_$(1)) CORNER=$(2) REPORT_DIR=$$(@D) \
	  NETLISTS="$(VERIFY_NETLISTS_$(1))" TOP_SPEF=$(VERIFY_SPEF_$(1)_$(2)) \
	  BLOCK_SPEF=$(if $(filter-out engine,$(1)),$(VERIFY_SPEF_engine_$(2))) SDC=$(VERIFY_SDC_$(1)) \
	  LIBERTY="$$(VERIFY_LIBS_$(2))" PORT_GROUPS="$(VERIFY_PORT_GROUPS_$(1))" \
	  $(VERIFY_PNR_CMD) verify/clock_skew.tcl > $$(@D)/clock.log 2>&1 \
	  || { cat $$@ 2>/dev/null || tail -20 $$(@D)/clock.log; mv -f $$@ $$(@D)/failed.txt; exit 1; }
endef
$(foreach level,engine cluster eco,$(foreach corner,slow fast,$(eval $(call verify_clock,$(level),$(corner)))))

# LATENCIES
# The testbench's latency run, with a probe bound into it that counts the edges at which
# each engine's context store and match output register load. The probe binds into
# dfa_cluster_tb unless the file list defines CLUSTER_BENCH.
verify-latency: $(VERIFY)/latency/report.txt
	cat $<

# verify_latency: report folder, file list, its inputs, further arguments of the run, and the
# testbench's module where it is not dfa_cluster_tb
define verify_latency
$(1)/report.txt: $(3) $(call stamp,verify/latency_probe.sv verify/latency_check.py)
	@mkdir -p $$(@D)
	$$(VERIFY_BENCH_SIM_CMD) -f $(2) verify/latency_probe.sv --top $(or $(5),dfa_cluster_tb) +test=latency --seed 1 $(4) \
	  > $$(@D)/latency.log 2>&1 || { tail -25 $$(@D)/latency.log; exit 1; }
	python3 verify/latency_check.py $$(@D)/latency.log > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

ifeq ($(GRADE),900m)
$(eval $(call verify_latency,$(VERIFY)/latency,tb/files.f,$(call stamp,$(shell cat tb/files.f) tb/files.f)))
else ifeq ($(GRADE),2k)
# The 2K derivative's run: its own RTL, testbench and model, as its design description lists
# them, with the SRAM and clock gate models. The list names the testbench for the probes.
VERIFY_LATENCY_DESIGN := designs/cluster$(GRADE_LEVEL).json
VERIFY_LATENCY_BENCH := $(shell python3 -c 'import json; print(json.load(open("$(VERIFY_LATENCY_DESIGN)"))["bench"]["top"])')
VERIFY_LATENCY_SOURCES := $(shell python3 -c 'import json; design = json.load(open("$(VERIFY_LATENCY_DESIGN)")); \
  print(" ".join(design["files"]))') $(VERIFY_SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(VERIFY_LATENCY_DESIGN)"))["bench"]["files"]))')
ifeq ($(strip $(VERIFY_LATENCY_BENCH)),)
$(error $(VERIFY_LATENCY_DESIGN) names no testbench)
endif

$(VERIFY)/latency/files.f: $(call stamp,$(VERIFY_LATENCY_DESIGN))
	@mkdir -p $(@D)
	{ echo '$(call VERIFY_SIM_DEFINE,CLUSTER_BENCH=$(VERIFY_LATENCY_BENCH))'; printf '%s\n' $(VERIFY_LATENCY_SOURCES); } > $@

$(eval $(call verify_latency,$(VERIFY)/latency,$(VERIFY)/latency/files.f,\
  $(VERIFY)/latency/files.f $(call stamp,$(VERIFY_LATENCY_SOURCES)),,$(VERIFY_LATENCY_BENCH)))
else
# The 1 GHz grade's run: its own RTL, the testbench as the ECO patches it, and its period.
VERIFY_LATENCY_SOURCES := $(call grade_rtl,$(filter rtl/%,$(shell cat tb/files.f)))

$(VERIFY)/latency/files.f: $(ECO_APPLIED) $(call stamp,tb/files.f $(VERIFY_LATENCY_SOURCES))
	@mkdir -p $(@D)
	{ printf '%s\n' $(VERIFY_LATENCY_SOURCES); \
	  grep -v '^rtl/' tb/files.f | sed 's#^tb/dfa_cluster_tb.sv$$#$(ECO_SRC)/tb/dfa_cluster_tb.sv#'; } > $@
	grep -q '^$(ECO_SRC)/tb/dfa_cluster_tb.sv$$' $@

$(eval $(call verify_latency,$(VERIFY)/latency,$(VERIFY)/latency/files.f,$(VERIFY)/latency/files.f,\
  +period_ns=$(GRADE_PERIOD_NS)))

# CLUSTER POSITION ACROSS A RESET
# The grade registers cluster_id. A directed run changes it inside a reset and, at the first
# accepting edge, sends a chunk for the new position and a credit on every east lane: the
# chunk must reach its engine and the lanes leave west by the new position.
VERIFY_CLUSTER_ID_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v

# cluster_id_run: folder, RTL of the top
define cluster_id_run
	@mkdir -p $(1)
	printf '%s\n' $(filter-out %/dfa_cluster.sv,$(VERIFY_LATENCY_SOURCES)) $(2) $(VERIFY_CLUSTER_ID_MODELS) \
	  verify/cluster_id_tb.sv > $(1)/files.f
	$(VERIFY_BENCH_SIM_CMD) -f $(1)/files.f --top cluster_id_tb > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
endef

.PHONY: verify-cluster-id verify-cluster-id-bad
verify-cluster-id: $(VERIFY)/cluster_id/report.txt
	cat $<

$(VERIFY)/cluster_id/report.txt: $(call stamp,$(VERIFY_LATENCY_SOURCES) $(VERIFY_CLUSTER_ID_MODELS) verify/cluster_id_tb.sv)
	$(call cluster_id_run,$(@D),rtl_1g/dfa_cluster.sv)
	! grep '^CLUSTER_ID FAIL' $(@D)/run.log
	grep '^CLUSTER_ID PASS' $(@D)/run.log > $@

# The same run on a copy of the top whose cluster_id_q is cleared by column 0's reset stage:
# it holds 0 at the first accepting edge, so the check must fail.
verify-cluster-id-bad:
	@mkdir -p $(VERIFY)/bad/cluster_id
	sed 's/^    cluster_id_q <= cluster_id;$$/    cluster_id_q <= column_rst_n[0] ? cluster_id : 2'"'"'d0;/' rtl_1g/dfa_cluster.sv \
	  > $(VERIFY)/bad/cluster_id/dfa_cluster.sv
	! cmp -s rtl_1g/dfa_cluster.sv $(VERIFY)/bad/cluster_id/dfa_cluster.sv
	$(call cluster_id_run,$(VERIFY)/bad/cluster_id,$(VERIFY)/bad/cluster_id/dfa_cluster.sv)
	if grep -q '^CLUSTER_ID PASS' $(VERIFY)/bad/cluster_id/run.log; then exit 1; fi
	grep '^CLUSTER_ID FAIL' $(VERIFY)/bad/cluster_id/run.log
endif

# CASES AT THE GRADE'S CLOCK GATES
ifneq ($(filter 1g 2k,$(GRADE)),)
# The grade reads a range bank only when the pass's window reaches its word, and clocks a
# context's scan state only at its fill, write-back and reset. Over the testbench's tables,
# random and reset runs, every engine's lookups must reach each bank bound with both
# start-word parities, and its contexts each gate case with both slots, while the RTL's
# assertions check every cycle. The long-rows run alone reaches none of the bounds. The 2K
# derivative's testbench fills a context's other slot at its last write-back in slot 0 only
# in its run of table writes beside scanning engines, which it therefore adds.
VERIFY_GATE_TESTS := tables random reset $(if $(filter 2k,$(GRADE)),write_while_scan)
gate_case_run = $(VERIFY_BENCH_SIM_CMD) -f $(VERIFY)/latency/files.f verify/gate_cases.sv \
  --top $(or $(VERIFY_LATENCY_BENCH),dfa_cluster_tb) --top gate_cases +test=$(2) +period_ns=$(GRADE_PERIOD_NS) \
  --seed 1 > $(1) 2>&1
# gate_case_sum: run logs. Sums each case over the runs and fails where a count is 0.
gate_case_sum = awk '/^GATE CASE /{name = $$3; for (i = 4; i <= NF - 2; i++) name = name " " $$i; \
  first[name] += $$(NF - 1); second[name] += $$NF; if (!(name in seen)) { seen[name] = 1; order[++count] = name } } \
  END { if (count == 0) { print "GATE CASES FAIL no case in the logs"; exit 1 } \
  for (i = 1; i <= count; i++) { printf "%-38s %6d %6d\n", order[i], first[order[i]], second[order[i]]; \
  if (first[order[i]] == 0 || second[order[i]] == 0) missing++ } \
  if (missing) { print "GATE CASES FAIL " missing " cases not reached both ways"; exit 1 } print "GATE CASES PASS" }' $(1)

.PHONY: verify-gate-cases verify-gate-cases-bad
verify-gate-cases: $(VERIFY)/gate_cases/report.txt
	cat $<

$(VERIFY)/gate_cases/report.txt: $(foreach test,$(VERIFY_GATE_TESTS),$(VERIFY)/gate_cases/$(test).log)
	$(call gate_case_sum,$^) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(VERIFY)/gate_cases/%.log: $(VERIFY)/latency/files.f $(call stamp,verify/gate_cases.sv)
	@mkdir -p $(@D)
	$(call gate_case_run,$@.tmp,$*) || { tail -20 $@.tmp; exit 1; }
	grep -q '^BENCH PASS' $@.tmp
	mv $@.tmp $@

verify-gate-cases-bad: $(VERIFY)/latency/files.f
	@mkdir -p $(VERIFY_BAD)/gate_cases
	$(call gate_case_run,$(VERIFY_BAD)/gate_cases/long_rows.log,long_rows)
	grep -q '^BENCH PASS' $(VERIFY_BAD)/gate_cases/long_rows.log
	if $(call gate_case_sum,$(VERIFY_BAD)/gate_cases/long_rows.log); then exit 1; fi
endif

# The ECO's run takes every file of the list from the patched copy, testbench included.
$(VERIFY)/latency/eco/files.f: $(ECO_APPLIED)
	@mkdir -p $(@D)
	sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/files.f > $@

$(eval $(call verify_latency,$(VERIFY)/latency/eco,$(VERIFY)/latency/eco/files.f,$(VERIFY)/latency/eco/files.f))

# BAD INPUTS
# Each check once more on an input it must refuse. The target fails if any of them passes.
VERIFY_BAD := $(VERIFY)/bad

verify-bad: $(VERIFY_NETLIST_engine) $(VERIFY_NETLISTS_cluster) $(VERIFY)/models/cells.v $(VERIFY)/models/kit_cells.v \
    $(VERIFY)/scan/engine/scan.log $(VERIFY)/reset/engine/reset.log $(VERIFY)/reset/cluster/reset.log \
    $(VERIFY_SPEF_engine_slow) $(VERIFY_SPEF_cluster_slow) $(if $(filter 2k,$(GRADE)),$(VERIFY)/latency/files.f)
	@mkdir -p $(VERIFY_BAD)
	@echo "scan: the engine's netlist with one scan input taken from two flops back"
	python3 verify/break_netlist.py $(VERIFY_NETLIST_engine) $(VERIFY_BAD)/engine_scan.v --module dfa_engine \
	  --scan-skip 100
	if python3 verify/scan_shift.py --top dfa_engine --netlist $(VERIFY_BAD)/engine_scan.v \
	  --models $(VERIFY)/models/cells.v --out $(VERIFY_BAD)/scan_trace; then exit 1; fi
	sed 's#^$(VERIFY_NETLIST_engine)$$#$(VERIFY_BAD)/engine_scan.v#' $(VERIFY)/scan/engine/files.f > $(VERIFY_BAD)/scan.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/scan.f --top scan_shift_tb > $(VERIFY_BAD)/scan.log 2>&1; then \
	  exit 1; fi
	grep -m 3 '^SCAN' $(VERIFY_BAD)/scan.log
	@echo "reset: the flop driving match_valid holds its own value in place of its reset logic"
	python3 verify/break_netlist.py $(VERIFY_NETLIST_engine) $(VERIFY_BAD)/engine_reset.v --module dfa_engine \
	  --no-reset match_valid
	sed 's#^$(VERIFY_NETLIST_engine)$$#$(VERIFY_BAD)/engine_reset.v#' $(VERIFY)/reset/engine/files.f > $(VERIFY_BAD)/reset.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/reset.f --top reset_x_tb > $(VERIFY_BAD)/reset.log 2>&1; then \
	  exit 1; fi
	grep -m 3 '^RESET' $(VERIFY_BAD)/reset.log
	python3 verify/break_netlist.py $(VERIFY_NETLIST_cluster) $(VERIFY_BAD)/cluster_reset.v --module dfa_cluster \
	  --no-reset east_valid
	sed 's#^$(VERIFY_NETLIST_cluster)$$#$(VERIFY_BAD)/cluster_reset.v#' $(VERIFY)/reset/cluster/files.f \
	  > $(VERIFY_BAD)/cluster_reset.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/cluster_reset.f --top reset_x_tb > $(VERIFY_BAD)/cluster_reset.log \
	  2>&1; then exit 1; fi
	grep -m 3 '^RESET' $(VERIFY_BAD)/cluster_reset.log
ifneq ($(VERIFY_RESET_GATES_engine),)
	@echo "reset: the loop's L2 valid holds its own value, so the bank gates' enables stay unknown"
	python3 verify/break_netlist.py $(VERIFY_NETLIST_engine) $(VERIFY_BAD)/engine_gate_reset.v --module dfa_engine \
	  --no-reset-flop 'u_loop.l2_valid'
	sed 's#^$(VERIFY_NETLIST_engine)$$#$(VERIFY_BAD)/engine_gate_reset.v#' $(VERIFY)/reset/engine/files.f \
	  > $(VERIFY_BAD)/gate_reset.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/gate_reset.f --top reset_x_tb > $(VERIFY_BAD)/gate_reset.log 2>&1; \
	  then exit 1; fi
	grep -m 3 '^RESET' $(VERIFY_BAD)/gate_reset.log
endif
ifeq ($(GRADE),2k)
	@echo "reset: the table write's low-half flag holds its own value, so the staging gate's enable stays unknown"
	python3 verify/break_netlist.py $(VERIFY_NETLIST_engine) $(VERIFY_BAD)/engine_staged_reset.v --module dfa_engine \
	  --no-reset-flop 'u_table_write.l0_low'
	sed 's#^$(VERIFY_NETLIST_engine)$$#$(VERIFY_BAD)/engine_staged_reset.v#' $(VERIFY)/reset/engine/files.f \
	  > $(VERIFY_BAD)/staged_reset.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/staged_reset.f --top reset_x_tb > $(VERIFY_BAD)/staged_reset.log 2>&1; \
	  then exit 1; fi
	grep -m 1 '^RESET UNKNOWN .*u_gate_staged' $(VERIFY_BAD)/staged_reset.log
	@echo "latency: the derivative's testbench on the 900 MHz grade's RTL, whose states have 10 bits"
	{ grep '^+' $(VERIFY)/latency/files.f; grep '^rtl/' tb/files.f; grep -v '^+\|^rtl' $(VERIFY)/latency/files.f; } \
	  > $(VERIFY_BAD)/latency.f
	$(VERIFY_BENCH_SIM_CMD) -f $(VERIFY_BAD)/latency.f verify/latency_probe.sv --top $(VERIFY_LATENCY_BENCH) \
	  +test=latency --seed 1 > $(VERIFY_BAD)/latency.log 2>&1 || true
	if python3 verify/latency_check.py $(VERIFY_BAD)/latency.log > $(VERIFY_BAD)/latency.txt; then exit 1; fi
	grep -m 1 'state bits' $(VERIFY_BAD)/latency.log
	grep '^MISS\|^LATENCY' $(VERIFY_BAD)/latency.txt
endif
	@echo "flat timing: the functional constraints with 300 ps of setup uncertainty"
	if $(VERIFY_TIMING_ENV) TOP=dfa_cluster MODE=func CORNER=slow REPORT_DIR=$(VERIFY_BAD)/flat \
	  NETLISTS="$(VERIFY_NETLISTS_cluster)" TOP_SPEF=$(VERIFY_SPEF_cluster_slow) BLOCK_SPEF=$(VERIFY_SPEF_engine_slow) \
	  SDC=tests/cases/cluster_func_uncertainty.sdc LIBERTY="$(VERIFY_LIBS_slow)" BUDGETS="$(VERIFY_BUDGETS_func)" \
	  OUTPUT_BUDGET=$(VERIFY_OUTPUT_BUDGET_func) \
	  $(VERIFY_PNR_CMD) verify/flat_timing.tcl > $(VERIFY_BAD)/flat.log 2>&1; then exit 1; fi
	grep -h '^flat\|^FLAT' $(VERIFY_BAD)/flat/summary.txt
	@echo "clock: the engine with the leaf clock buffer of one port register at 150 ps"
	if $(VERIFY_TIMING_ENV) TOP=dfa_engine CORNER=slow REPORT_DIR=$(VERIFY_BAD)/clock \
	  NETLISTS="$(VERIFY_NETLIST_engine)" TOP_SPEF=$(VERIFY_SPEF_engine_slow) BLOCK_SPEF= \
	  SDC=tests/cases/engine_func_late_leaf.sdc LIBERTY="$(VERIFY_LIBS_slow)" \
	  PORT_GROUPS="$(VERIFY_PORT_GROUPS_engine)" \
	  $(VERIFY_PNR_CMD) verify/clock_skew.tcl > $(VERIFY_BAD)/clock.log 2>&1; then exit 1; fi
	grep -h 'MISS\|^CLOCK' $(VERIFY_BAD)/clock/summary.txt
	@echo "latency: a run log whose engine 5 wrote its context store at the fifth edge"
	if python3 verify/latency_check.py tests/cases/latency_late_store.log; then exit 1; fi
	@echo "every check refused its bad input"

# MATCH SEQUENCE ECO
# The same checks on the cluster after the ECO, with the engine's own netlist and parasitics
# below it. The reset also holds match_data[61:59] known, and the latencies come from the
# patched testbench and RTL. make verify leaves the ECO out.
VERIFY_CLOCK_eco := $(foreach corner,slow fast,$(VERIFY)/clock/eco_$(corner)/summary.txt)

verify-eco: $(VERIFY)/scan/eco/scan.log $(VERIFY)/reset/eco/reset.log $(call verify_flat_reports,eco) \
    $(VERIFY_CLOCK_eco) $(VERIFY)/latency/eco/report.txt
	grep -h '^SCAN chains' $(VERIFY)/scan/eco/scan.log
	grep -h '^RESET after' $(VERIFY)/reset/eco/reset.log
	grep -h '^flat\|^FLAT' $(call verify_flat_reports,eco)
	grep -h '^clock\|^CLOCK' $(VERIFY_CLOCK_eco)
	cat $(VERIFY)/latency/eco/report.txt

# ECO BAD INPUTS
verify-eco-bad: $(VERIFY_NETLISTS_eco) $(VERIFY)/models/kit_cells.v $(VERIFY)/reset/eco/reset.log \
    $(VERIFY)/latency/eco/files.f
	@mkdir -p $(VERIFY_BAD)
	@echo "reset: the counter flop driving match_data[60] holds its own value in place of its reset logic"
	python3 verify/break_netlist.py $(VERIFY_NETLIST_eco) $(VERIFY_BAD)/eco_reset.v --module dfa_cluster \
	  --no-reset 'match_data[60]'
	sed 's#^$(VERIFY_NETLIST_eco)$$#$(VERIFY_BAD)/eco_reset.v#' $(VERIFY)/reset/eco/files.f > $(VERIFY_BAD)/eco_reset.f
	if $(VERIFY_NETLIST_SIM_CMD) -f $(VERIFY_BAD)/eco_reset.f --top reset_x_tb > $(VERIFY_BAD)/eco_reset.log 2>&1; then \
	  exit 1; fi
	grep -m 3 '^RESET' $(VERIFY_BAD)/eco_reset.log
	@echo "latency: the patched testbench on the frozen RTL, whose match_data[61:59] stays 0"
	sed 's#^$(ECO_SRC)/rtl/#rtl/#' $(VERIFY)/latency/eco/files.f > $(VERIFY_BAD)/eco_latency.f
	$(VERIFY_BENCH_SIM_CMD) -f $(VERIFY_BAD)/eco_latency.f verify/latency_probe.sv --top dfa_cluster_tb \
	  +test=latency --seed 1 > $(VERIFY_BAD)/eco_latency.log 2>&1 || true
	if python3 verify/latency_check.py $(VERIFY_BAD)/eco_latency.log > $(VERIFY_BAD)/eco_latency.txt; then exit 1; fi
	grep -m 1 'sequence number' $(VERIFY_BAD)/eco_latency.log
	grep '^MISS\|^LATENCY' $(VERIFY_BAD)/eco_latency.txt
	@echo "every ECO check refused its bad input"

# PATH CLASSES
# Every setup endpoint under PATHS_SLACK_PS in func mode at the slow corner: of the engine
# alone, of the top alone on the engine's slow view, and of both levels flat, sorted into
# the classes of the plan's 1 GHz grade by verify/path_classes.py. PATHS_LEVEL names the
# top (cluster, or eco for the cluster after the match sequence ECO), and the constraints
# may be another grade's, to measure how far a layout is from it.
PATHS_DIR ?= $(VERIFY)/paths
PATHS_LEVEL ?= cluster
PATHS_SLACK_PS ?= 0
PATHS_SDC_engine ?= $(VERIFY_SDC_engine)
PATHS_SDC_cluster ?= $(VERIFY_SDC_func)
PATHS_ENGINE_VIEW ?= $(CLUSTER_ENGINE_VIEWS)/dfa_engine_slow.lib
PATHS_SCRIPTS = $(call stamp,verify/path_classes.tcl verify/path_classes.py verify/load_levels.tcl)

.PHONY: path-classes
path-classes: $(PATHS_DIR)/engine.txt $(PATHS_DIR)/top.txt $(PATHS_DIR)/flat.txt
	cat $^

# path_classes: name, session settings, netlists and parasitics
define path_classes
$(PATHS_DIR)/$(1).txt: $(3) $(PATHS_SCRIPTS) $(call stamp,$(PATHS_SDC_engine) $(PATHS_SDC_cluster))
	@mkdir -p $$(@D)
	$(VERIFY_TIMING_ENV) $(2) SLACK_MAX=$(PATHS_SLACK_PS) OUT=$$(@D)/$(1).tsv \
	  $(VERIFY_PNR_CMD) verify/path_classes.tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	python3 verify/path_classes.py --level $(1) --paths $$(@D)/$(1).tsv --log $$(@D)/$(1).log > $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call path_classes,engine,TOP=dfa_engine NETLISTS=$(VERIFY_NETLIST_engine) TOP_SPEF=$(VERIFY_SPEF_engine_slow) \
  BLOCK_SPEF= SDC=$(PATHS_SDC_engine) LIBERTY="$(VERIFY_LIBS_slow)",$(VERIFY_NETLIST_engine) $(VERIFY_SPEF_engine_slow)))
$(eval $(call path_classes,top,TOP=dfa_cluster NETLISTS=$(VERIFY_NETLIST_$(PATHS_LEVEL)) \
  TOP_SPEF=$(VERIFY_SPEF_$(PATHS_LEVEL)_slow) BLOCK_SPEF= SDC=$(PATHS_SDC_cluster) \
  LIBERTY="$(VERIFY_LIBS_slow) $(PATHS_ENGINE_VIEW)",$(VERIFY_NETLIST_$(PATHS_LEVEL)) $(VERIFY_SPEF_$(PATHS_LEVEL)_slow)))
$(eval $(call path_classes,flat,TOP=dfa_cluster NETLISTS="$(VERIFY_NETLISTS_$(PATHS_LEVEL))" \
  TOP_SPEF=$(VERIFY_SPEF_$(PATHS_LEVEL)_slow) BLOCK_SPEF=$(VERIFY_SPEF_engine_slow) SDC=$(PATHS_SDC_cluster) \
  LIBERTY="$(VERIFY_LIBS_slow)",$(VERIFY_NETLISTS_$(PATHS_LEVEL)) $(VERIFY_SPEF_engine_slow) $(VERIFY_SPEF_$(PATHS_LEVEL)_slow)))

# POWER AND HOLD STUDIES
include verify/power_breakdown.mk verify/power_modes.mk verify/hold_cells.mk
