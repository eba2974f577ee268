# Bandicoot-ALN block build
SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
THREADS ?= 8
BUILD := build
CONFIG := signoff/bandicoot_aln.toml

.PHONY: all cases model-test sim sim-lanes xsim lint ci ci-function ci-flow ci-lanes signoff signoff-run signoff-own early check-floorplan clean

all: place

# MODEL AND CASES
cases:
	$(PYTHON) model/generate.py

model-test:
	$(PYTHON) model/test_model.py

# RTL SIMULATION
SIM_DIR ?= $(BUILD)/sim
BENCH_DEFINES ?=
RTL := $(sort $(wildcard rtl/*.v))
MODELS := $(sort $(wildcard tb/models/*.v))
BENCH := $(sort $(wildcard tb/*.sv))
TESTS ?= workload hotbin conflicts framing overflow saturate degenerate regs reset_main reset_apb reset_cross reset_apb_cross reset_start stall run_edge run_waiting run_oneshot

$(SIM_DIR)/Vbandicoot_aln_tb: $(RTL) $(MODELS) $(BENCH) $(wildcard tb/*.vh)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) -Itb -Itb/models --top-module bandicoot_aln_tb \
	  $(BENCH_DEFINES) --Mdir $(SIM_DIR) -o Vbandicoot_aln_tb $(BENCH) $(RTL) $(MODELS) >$(SIM_DIR)/build.log 2>&1

# reset_start needs Verilator's random initial state, from a fixed seed.
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

sim: $(SIM_DIR)/Vbandicoot_aln_tb
	@pass=0; fail=0; for test in $(TESTS); do \
	  start=""; if [ $$test = reset_start ]; then start="$(RANDOM_START)"; fi; \
	  if $(SIM_DIR)/Vbandicoot_aln_tb +test=$$test $$start +period_ns=1 >$(SIM_DIR)/$$test.log 2>&1 && \
	     grep -qx 'BENCH PASS' $(SIM_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$test.log; then \
	    pass=$$((pass+1)); echo "PASS $$test $$(grep -h '^FIGURE' $(SIM_DIR)/$$test.log)"; \
	  else fail=$$((fail+1)); echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$test.log)"; fi; done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# REFINER LANE COUNTS
# The top accepts 2 to 4 refiner lanes and is set to 2, so sign-off and the
# runs above never reach the third and fourth lanes. These repeat every run
# with the top built at 3 and at 4 lanes, each in its own folder.
LANE_COUNTS ?= 3 4

sim-lanes: $(addprefix sim-lanes-,$(LANE_COUNTS))

sim-lanes-%:
	@set -o pipefail; $(MAKE) --no-print-directory sim SIM_DIR=$(BUILD)/sim_lanes$* \
	  BENCH_DEFINES=+define+BENCH_REFINE_LANES=$* | sed 's/^/lanes $*: /'

# Icarus keeps unknowns, so this run shows any control output left unknown
# after reset, which the two-state Verilator runs cannot.
xsim: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/bandicoot_aln_tb.vvp -Itb -Itb/models -s bandicoot_aln_tb $(BENCH) $(RTL) $(MODELS)
	vvp -n $(SIM_DIR)/bandicoot_aln_tb.vvp +test=regs +period_ns=1 >$(SIM_DIR)/xsim_regs.log 2>&1; \
	grep -qx 'BENCH PASS' $(SIM_DIR)/xsim_regs.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/xsim_regs.log && \
	  echo "1 passed, 0 failed" || { grep -m1 'BENCH FAIL' $(SIM_DIR)/xsim_regs.log; echo "0 passed, 1 failed"; exit 1; }

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Itb/models --top-module bandicoot_aln $(RTL) $(MODELS)

# PHYSICAL FLOW
include flow/flow.mk
include flow/views/views.mk

# OWN CHECKS ON A DATABASE
include scripts/metrics.mk
include tb/scan/scan.mk

# SIGN-OFF
early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff_early

# The whole sign-off run and, beside it, the views and every own check run on
# the routed database; each own check runs even when an earlier one fails, and
# the target fails at the end if anything did.
FINAL_DB := $(FLOW_DIR)/final.odb
SIGNOFF_ARGS ?=

signoff: final
	$(MAKE) --no-print-directory -k -j2 signoff-run signoff-own

signoff-run: final
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

signoff-own: final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains_ordered.txt || status=1; \
	$(MAKE) --no-print-directory metrics METRICS_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory worst-paths WORST_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory xsim || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The functional checks and the flow through placement run side by side.
ci: model-test xsim
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-lanes

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff_function

ci-lanes:
	$(MAKE) --no-print-directory -j2 sim-lanes THREADS=3

ci-flow:
	$(MAKE) --no-print-directory place FLOW_THREADS=8
	$(MAKE) --no-print-directory early THREADS=8
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf $(BUILD)/sim $(BUILD)/sim_lanes* $(BUILD)/flow
