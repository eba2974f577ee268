# SCAN SHIFT SIMULATION
# The database is no prerequisite, so that this target never starts the flow.
SCAN_DB ?= $(BUILD)/flow/3_place.odb
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan

.PHONY: scan-sim

scan-sim:
	$(PYTHON) tb/scan/run_scan.py --db $(SCAN_DB) --report $(SCAN_REPORT) --out $(SCAN_DIR) --threads 3
