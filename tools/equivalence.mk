# EQUIVALENCE OF THE PLACED ENGINE AND ITS RTL
# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
# Scan is compared in functional mode: scan_en is held at 0 and scan_out, which the
# RTL ties low, is taken off both designs.

ENGINE_EQ_DIR := $(BUILD)/eq/engine
ENGINE_EQ_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ENGINE_DESIGN)'))['files']))")

.PHONY: engine-equivalence

engine-equivalence: $(ENGINE_DIR)/9_place.odb
	rm -rf $(ENGINE_EQ_DIR)
	mkdir -p $(ENGINE_EQ_DIR)/in
	$(ENGINE_ENV) IN_DB=$< OUT_V=$(ENGINE_EQ_DIR)/in/placed.v \
	  $(PNR_CMD) flow/common/write_netlist.tcl > $(ENGINE_EQ_DIR)/write_netlist.log 2>&1
	awk '/^module/ { header = 1 } \
	  header && /^ +scan_out,$$/ { next } \
	  header && /\);/ { header = 0 } \
	  { sub(/^ output scan_out;/, " wire scan_out;"); print }' \
	  $(ENGINE_EQ_DIR)/in/placed.v > $(ENGINE_EQ_DIR)/in/netlist.v
	gatesyn ref --top dfa_engine $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) -o $(ENGINE_EQ_DIR)/in/reference.v \
	  --findings $(ENGINE_EQ_DIR)/in/findings.txt $(ENGINE_EQ_RTL) > $(ENGINE_EQ_DIR)/reference.log 2>&1
	cp -r $(ENGINE_SYNTH_DIR)/stages $(ENGINE_EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'dfa_engine'"; \
	  echo "verilog_design2_top: 'dfa_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(ENGINE_EQ_DIR)/job.yaml
	cd $$(realpath $(ENGINE_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(ENGINE_EQ_DIR)/eqcheck.log
