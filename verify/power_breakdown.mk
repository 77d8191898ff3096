# POWER BREAKDOWN
# POWER_SIGNOFF may point at another build's sign-off runs, with POWER_TB and POWER_RTL_SWAP naming
# that build's testbench and grade RTL.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_OUT ?= $(BUILD)/power/breakdown
POWER_RUN_engine = $(POWER_SIGNOFF)/engine$(GRADE_LEVEL)
POWER_RUN_cluster = $(POWER_SIGNOFF)/cluster$(GRADE_LEVEL)
POWER_RUN_FILES := report.json power/instances.tsv activity/activity.tcl layout/final.v
POWER_LEFS = $(VERIFY_LEFS_engine)
POWER_LIMITS := signoff/engine$(GRADE_LEVEL).limits.toml
POWER_SCRIPT := verify/power_breakdown.py verify/netlist.py

.PHONY: power-breakdown power-breakdown-bad

power-breakdown: $(POWER_OUT)/engine.txt $(POWER_OUT)/cluster.txt $(POWER_OUT)/buses.txt
	grep -h '^POWER\|^RECONCILED\|^Ungated\|^BUS TOGGLES' $^

$(POWER_OUT)/engine.txt: $(addprefix $(POWER_RUN_engine)/,$(POWER_RUN_FILES)) $(POWER_LIMITS) $(POWER_SCRIPT)
	python3 verify/power_breakdown.py level $(POWER_RUN_engine) --lef $(POWER_LEFS) --limits $(POWER_LIMITS) --out $@

# Each engine counts with the power of its own sign-off run, as at sign-off.
$(POWER_OUT)/cluster.txt: $(addprefix $(POWER_RUN_cluster)/,$(POWER_RUN_FILES)) $(POWER_RUN_engine)/report.json \
    $(POWER_SCRIPT)
	python3 verify/power_breakdown.py level $(POWER_RUN_cluster) --lef $(POWER_LEFS) \
	  --block dfa_engine=$(POWER_RUN_engine) --out $@

# BUS TOGGLES
# The 1 GHz grade runs its own RTL with the testbench as the ECO patches it, and the models beside that copy.
POWER_RTL_SWAP ?= $(if $(filter 1g,$(GRADE)),$(wildcard $(GRADE_RTL_DIR)/*.sv))
POWER_TB ?= $(if $(filter 1g,$(GRADE)),$(ECO_SRC)/tb/dfa_cluster_tb.sv,tb/dfa_cluster_tb.sv)
POWER_TB_SOURCE = $(if $(filter $(ECO_SRC)/%,$(POWER_TB)),$(ECO_APPLIED),$(POWER_TB))

ifeq ($(GRADE),2k)
# The probe's widths are those of 10-bit states and 128-bit pointer words, so it would count
# the derivative's wider buses short. The rule fails instead.
$(POWER_OUT)/buses/files.f:
	@echo "POWER FAIL verify/bus_probe.sv has the bus widths of the 1,024-state engine, not the 2K derivative's"
	@exit 1
else
$(POWER_OUT)/buses/files.f: tb/files.f $(POWER_RTL_SWAP) $(POWER_TB_SOURCE)
	@mkdir -p $(@D)
	sed $(foreach file,$(POWER_RTL_SWAP),-e 's#^rtl/$(notdir $(file))$$#$(file)#') \
	  -e 's#^tb/dfa_cluster_tb.sv$$#$(POWER_TB)#' -e 's#^tb/models/#$(dir $(POWER_TB))models/#' tb/files.f > $@.tmp
	for file in $(POWER_RTL_SWAP) $(POWER_TB); do grep -qx "$$file" $@.tmp || { echo "$$file is not in $@"; exit 1; }; done
	mv $@.tmp $@
endif

$(POWER_OUT)/buses/run.log: $(POWER_OUT)/buses/files.f verify/bus_probe.sv
	$(VERIFY_BENCH_SIM_CMD) -f $< verify/bus_probe.sv --top dfa_cluster_tb --top bus_probe +test=workload \
	  +period_ns=$(GRADE_PERIOD_NS) --seed 1 > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(POWER_OUT)/buses.txt: $(POWER_OUT)/buses/run.log $(POWER_SCRIPT)
	python3 verify/power_breakdown.py buses $< --out $@

# BAD INPUTS
# Copies of the engine's run that the script must refuse: the table without its last 1,000 rows, the
# table cut inside a row, a report without its clock power, and a bus line without its valid-high counts.
POWER_BAD := $(POWER_OUT)/bad

# power_bad_run: folder, command that spoils its copy
define power_bad_run
	rm -rf $(1) && mkdir -p $(1)/power
	ln -s $(abspath $(POWER_RUN_engine))/activity $(abspath $(POWER_RUN_engine))/layout $(1)/
	ln -s $(abspath $(wildcard $(POWER_RUN_engine)/power/macro*.lib)) $(1)/power/
	cp $(POWER_RUN_engine)/report.json $(1)/
	cp $(POWER_RUN_engine)/power/instances.tsv $(1)/power/
	$(2)
	if python3 verify/power_breakdown.py level $(1) --lef $(POWER_LEFS) --limits $(POWER_LIMITS) --out $(1)/report.txt \
	  > $(1)/run.log 2>&1; then echo "the script took $(1)"; exit 1; fi
	cat $(1)/run.log
endef

power-breakdown-bad: $(addprefix $(POWER_RUN_engine)/,$(POWER_RUN_FILES)) $(POWER_OUT)/buses/run.log $(POWER_SCRIPT)
	$(call power_bad_run,$(POWER_BAD)/rows,head -n -1000 $(POWER_RUN_engine)/power/instances.tsv \
	  > $(POWER_BAD)/rows/power/instances.tsv)
	grep -q 'POWER FAIL: table sums do not reconcile' $(POWER_BAD)/rows/run.log
	$(call power_bad_run,$(POWER_BAD)/cut,head -c 5000000 $(POWER_RUN_engine)/power/instances.tsv \
	  > $(POWER_BAD)/cut/power/instances.tsv)
	grep -q 'POWER FAIL: .*does not end with a newline' $(POWER_BAD)/cut/run.log
	$(call power_bad_run,$(POWER_BAD)/figure,sed -i 's/"clock_power_mw"/"clock_power"/' $(POWER_BAD)/figure/report.json)
	grep -q 'POWER FAIL: .*lacks the figures clock_power_mw' $(POWER_BAD)/figure/run.log
	sed '0,/^BUS /s/ high .*//' $(POWER_OUT)/buses/run.log > $(POWER_BAD)/buses.log
	if python3 verify/power_breakdown.py buses $(POWER_BAD)/buses.log --out $(POWER_BAD)/buses.txt \
	  > $(POWER_BAD)/buses_run.log 2>&1; then echo "the script took $(POWER_BAD)/buses.log"; exit 1; fi
	cat $(POWER_BAD)/buses_run.log
	grep -q 'POWER FAIL: .*is not a bus line' $(POWER_BAD)/buses_run.log
	@echo "the power breakdown refused every bad input"
