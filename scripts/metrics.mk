# BLOCK FIGURES
METRICS_DB ?= $(FLOW_DIR)/3_place.odb
METRICS_DIR ?= $(BUILD)/metrics

.PHONY: metrics worst-paths

metrics:
	METRICS_DB=$(METRICS_DB) METRICS_DIR=$(METRICS_DIR) openroad -no_init -no_splash -exit -threads 3 scripts/metrics.tcl

# WORST PATHS
# The database is no prerequisite, so that this target never starts the flow.
# The final database's wires differ from the ECO's after the fix stage, so it
# is read with the views' SPEF, which make views extracts from it.
WORST_DB ?= $(FLOW_DIR)/final.odb
WORST_SPEF ?= $(if $(filter %/final.odb,$(WORST_DB)),$(BUILD)/views/bandicoot_aln.spef,$(dir $(WORST_DB))5_3_eco.spef)
WORST_DIR ?= $(BUILD)/worst_paths

worst-paths:
	WORST_DB=$(WORST_DB) WORST_SPEF=$(WORST_SPEF) WORST_DIR=$(WORST_DIR) openroad -no_init -no_splash -exit -threads 1 scripts/worst_paths.tcl
