# CHECKS OF EVERY LANDING
# The function checks of both levels, the engine's flow through placement with its
# equivalence proof, the early constraint checks of both levels and the floorplan
# targets. The cluster is placed on the engine's placement views, so run it after
# them in a second make call (see check).

CHECK_DIR := $(BUILD)/check
CHECK_LEFS = $(CELL_LEFS) $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: check check-function check-engine check-cluster floorplan-engine floorplan-cluster

check:
	$(MAKE) check-function
	$(MAKE) check-engine
	$(MAKE) check-cluster

check-function:
	signoff run signoff/engine.toml --only lock,design,bench,mutants --out $(CHECK_DIR)/engine_function
	signoff run signoff/cluster.toml --only lock,design,bench,mutants --out $(CHECK_DIR)/cluster_function

check-engine: engine-views engine-equivalence floorplan-engine
	signoff run signoff/engine.toml --early $(ENGINE_DIR)/9_place.def --out $(CHECK_DIR)/engine_early

check-cluster: cluster-place floorplan-cluster
	signoff run signoff/cluster.toml --early $(CLUSTER_DIR)/5_place.def --out $(CHECK_DIR)/cluster_early

floorplan-engine: $(ENGINE_DIR)/9_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS)" CHECK_LEVEL=engine \
	  CHECK_DEF=$(ENGINE_DIR)/9_place.def CHECK_START_DEF=$(ENGINE_DIR)/1_floorplan.def \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(ENGINE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|CHAIN|Error)' $(ENGINE_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|floorplan)' $(ENGINE_DIR)/logs/check_floorplan.log

floorplan-cluster: $(CLUSTER_DIR)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CHECK_LEFS) $(CLUSTER_ENGINE_LEF)" CHECK_LEVEL=cluster \
	  CHECK_DEF=$(CLUSTER_DIR)/5_place.def CHECK_START_DEF=$(CLUSTER_DIR)/1_floorplan.def \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(CLUSTER_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|CHAIN|Error)' $(CLUSTER_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|floorplan)' $(CLUSTER_DIR)/logs/check_floorplan.log
