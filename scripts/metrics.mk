# BLOCK FIGURES
METRICS_DB ?= $(FLOW_DIR)/3_place.odb
METRICS_DIR ?= $(BUILD)/metrics

.PHONY: metrics

metrics:
	METRICS_DB=$(METRICS_DB) METRICS_DIR=$(METRICS_DIR) openroad -no_init -no_splash -exit -threads 3 scripts/metrics.tcl
