SHELL := /bin/bash
FLOW_DIR := build/flow
FLOW_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place check-floorplan cts route final FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so a stage
# reruns after an edit and not after a mere touch.
$(FLOW_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_INPUTS_$*) >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
# The platform appends SDF* and ICG* to DONT_USE_CELLS, so the whole list goes on
# the command line. DFFHQx4 is barred because it has no scan twin.
ORFS_ARGS = DESIGN_CONFIG=flow/config.mk NUM_CORES=$(FLOW_THREADS) \
  RESULTS_DIR=$(FLOW_DIR)/results LOG_DIR=$(FLOW_DIR)/logs \
  REPORTS_DIR=$(FLOW_DIR)/reports OBJECTS_DIR=$(FLOW_DIR)/objects \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

STAMP_INPUTS_synth = $(sort $(wildcard rtl/*.v)) flow/config.mk constraints/func.sdc

$(FLOW_DIR)/results/1_synth.odb: $(FLOW_DIR)/stamps/synth.md5
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) clean_synth
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) synth

synth: $(FLOW_DIR)/results/1_synth.odb

# FLOORPLAN
STAMP_INPUTS_2_1_floorplan = flow/floorplan.tcl flow/settings.tcl
STAMP_INPUTS_2_2_macros = flow/macros.tcl flow/settings.tcl
STAMP_INPUTS_2_3_taps = flow/taps.tcl flow/settings.tcl
STAMP_INPUTS_2_4_pdn = flow/pdn.tcl flow/settings.tcl
STAMP_INPUTS_2_5_scan_swap = flow/scan_swap.tcl flow/settings.tcl

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/results/1_synth.odb $(FLOW_DIR)/stamps/2_1_floorplan.md5
	set -o pipefail; $(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_1_floorplan.log

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/stamps/2_2_macros.md5
	set -o pipefail; $(OPENROAD_RUN) flow/macros.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_2_macros.log

$(FLOW_DIR)/2_3_taps.odb: $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/stamps/2_3_taps.md5
	set -o pipefail; $(OPENROAD_RUN) flow/taps.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_3_taps.log

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_3_taps.odb $(FLOW_DIR)/stamps/2_4_pdn.md5
	set -o pipefail; $(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_4_pdn.log

$(FLOW_DIR)/2_5_scan_swap.odb: $(FLOW_DIR)/2_4_pdn.odb $(FLOW_DIR)/stamps/2_5_scan_swap.md5
	set -o pipefail; $(OPENROAD_RUN) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_5_scan_swap.log

floorplan: $(FLOW_DIR)/2_5_scan_swap.odb

# PLACEMENT
STAMP_INPUTS_3_1_global_place = flow/global_place.tcl flow/settings.tcl constraints/func.sdc
STAMP_INPUTS_3_2_scan_stitch = flow/scan_stitch.tcl flow/netlist_trace.tcl flow/settings.tcl
STAMP_INPUTS_3_3_repair = flow/repair.tcl flow/settings.tcl constraints/func.sdc
STAMP_INPUTS_3_4_detail_place = flow/detail_place.tcl flow/settings.tcl constraints/func.sdc
STAMP_INPUTS_image = flow/image.tcl

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_5_scan_swap.odb $(FLOW_DIR)/stamps/3_1_global_place.md5
	set -o pipefail; $(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_1_global_place.log

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/stamps/3_2_scan_stitch.md5
	set -o pipefail; $(OPENROAD_RUN) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_2_scan_stitch.log

$(FLOW_DIR)/3_3_repair.odb: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/stamps/3_3_repair.md5
	set -o pipefail; $(OPENROAD_RUN) flow/repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_3_repair.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_3_repair.odb $(FLOW_DIR)/stamps/3_4_detail_place.md5
	set -o pipefail; $(OPENROAD_RUN) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_4_detail_place.log

# The picture is drawn offscreen, since no display is attached.
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/stamps/image.md5
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place_image.log

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(CHECK_DB) $(FLOW_DIR)/2_1_floorplan.odb
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# CLOCK TREE
STAMP_INPUTS_4_1_clock_tree = flow/clock_tree.tcl flow/port_clocks.tcl flow/scan_order.tcl flow/netlist_trace.tcl flow/settings.tcl \
  constraints/func.sdc
STAMP_INPUTS_4_2_cts_repair = flow/cts_repair.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc

$(FLOW_DIR)/4_1_clock_tree.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/stamps/4_1_clock_tree.md5
	set -o pipefail; $(OPENROAD_RUN) flow/clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_1_clock_tree.log

$(FLOW_DIR)/4_2_cts_repair.odb: $(FLOW_DIR)/4_1_clock_tree.odb $(FLOW_DIR)/stamps/4_2_cts_repair.md5
	set -o pipefail; $(OPENROAD_RUN) flow/cts_repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_2_cts_repair.log

cts: $(FLOW_DIR)/4_2_cts_repair.odb

# ROUTING
STAMP_INPUTS_5_1_global_route = flow/global_route_clocks.tcl flow/global_route.tcl flow/port_clocks.tcl flow/corners.tcl \
  flow/settings.tcl \
  constraints/func.sdc
STAMP_INPUTS_5_2_detail_route = flow/detail_route.tcl flow/settings.tcl
STAMP_INPUTS_5_3_eco = flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_place.tcl flow/eco_common.tcl \
  flow/eco_window.tcl flow/eco_windows.sh flow/eco_splice.tcl flow/eco_route.tcl flow/eco_report.tcl \
  flow/corners.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_2_cts_repair.odb $(FLOW_DIR)/stamps/5_1_global_route.md5
	set -o pipefail; $(OPENROAD_RUN) flow/global_route_clocks.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_port_clocks.log
	set -o pipefail; $(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_global_route.log

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/stamps/5_2_detail_route.md5
	set -o pipefail; $(OPENROAD_RUN) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_detail_route.log

# The ECO: extraction, repair at SS, TT and FF together, hold repair at each
# corner alone in each mode, placement of what changed, routing of windows
# around it, and extraction again for the slack after. When the windows cannot
# serve (a removed cell, windows over a quarter of the die, a window's route
# failing, a change to a held wire other than a patch, or a new router marker
# or antenna violation), the whole block is routed again as in release 1.0.
ECO_WINDOW_THREADS := 2
ECO_WINDOW_JOBS = $(shell echo $$(( $(FLOW_THREADS) / $(ECO_WINDOW_THREADS) > 0 ? $(FLOW_THREADS) / $(ECO_WINDOW_THREADS) : 1 )))
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/stamps/5_3_eco.md5
	set -o pipefail; $(OPENROAD_RUN) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_extract.log
	set -o pipefail; $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_repair.log
	cp $(FLOW_DIR)/5_3_repair.odb $(FLOW_DIR)/5_3_hold.odb
	set -o pipefail; for mode in func shift; do for corner in ss tt ff; do \
	  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_IN=$(FLOW_DIR)/5_3_hold.odb ECO_OUT=$(FLOW_DIR)/5_3_hold.odb \
	    $(OPENROAD_RUN) flow/eco_hold.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_hold_$${mode}_$$corner.log || exit 1; \
	done; done
	set -o pipefail; $(OPENROAD_RUN) flow/eco_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco_place.log
	flow/eco_windows.sh $(FLOW_DIR) $(ECO_WINDOW_JOBS) $(ECO_WINDOW_THREADS) $(FLOW_THREADS)
	set -o pipefail; if ! grep -qx 'windows routed' $(FLOW_DIR)/reports/eco_route_status.txt; then \
	  cat $(FLOW_DIR)/reports/eco_route_status.txt; \
	  $(OPENROAD_RUN) flow/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco.log; fi
	set -o pipefail; EXTRACT_DB=$(FLOW_DIR)/5_3_eco.odb $(OPENROAD_RUN) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco_extract.log
	set -o pipefail; $(OPENROAD_RUN) flow/eco_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco_report.log

# Fixes on the routed ECO (extracted wires): a macro clock pin leading by less
# than 30 ps skips a delay stage, the leaves and clock gates of port registers
# of clk more than 15 ps from the registers' mean are tuned where the slacks
# allow (flow/port_clocks.tcl), and every net left open is routed.
STAMP_INPUTS_5_4_open_nets = flow/eco_port_clocks.tcl flow/port_clocks.tcl flow/eco_open_nets.tcl flow/corners.tcl flow/settings.tcl \
  constraints/func.sdc
$(FLOW_DIR)/5_4_open_nets.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/stamps/5_4_open_nets.md5
	set -o pipefail; PORT_CLOCKS_IN=$< PORT_CLOCKS_SPEF=$(FLOW_DIR)/5_3_eco.spef PORT_CLOCKS_OUT=$(FLOW_DIR)/5_4_port_clocks.odb \
	  $(OPENROAD_RUN) flow/eco_port_clocks.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_port_clocks.log
	set -o pipefail; $(OPENROAD_RUN) flow/eco_open_nets.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_open_nets.log

route: $(FLOW_DIR)/5_4_open_nets.odb

# FILL AND GDS
# The GDS is streamed by the platform's own KLayout step, which wants the DEF in
# its results folder.
STAMP_INPUTS_final = flow/fill.tcl flow/settings.tcl

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/5_4_open_nets.odb $(FLOW_DIR)/stamps/final.md5
	set -o pipefail; $(OPENROAD_RUN) flow/fill.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_1_fill.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) do-gds
	cp $(FLOW_DIR)/results/6_final.gds $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/image.md5
	set -o pipefail; IMAGE_DB=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_image.log

final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
