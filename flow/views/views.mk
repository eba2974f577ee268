VIEWS_DB ?= build/flow/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR := build/views
VIEWS_THREADS ?= $(if $(filter 1 2 3 4,$(FLOW_THREADS)),$(FLOW_THREADS),4)
VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Port slacks of the top-level run on the Liberty views may differ from the flat
# run by this much, in ps (Bandicoot-ALN integration notes, Hand-off views).
VIEWS_SLACK_TOLERANCE ?= 5

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,bandicoot_aln.gds bandicoot_aln.lef bandicoot_aln.v \
  bandicoot_aln_physical.v bandicoot_aln.spef bandicoot_aln_ss.lib bandicoot_aln_ss_early.lib \
  bandicoot_aln_ff.lib bandicoot_aln_ff_early.lib func.sdc shift.sdc)

.PHONY: views

views: $(VIEWS_DIR)/logs/check.log $(VIEWS_DIR)/logs/model_check_ss.log $(VIEWS_DIR)/logs/model_check_ff.log

# LAYOUT, ABSTRACT AND NETLISTS
$(VIEWS_DIR)/bandicoot_aln.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bandicoot_aln.lef: $(VIEWS_DB) flow/views/abstract.tcl
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	set -o pipefail; $(VIEWS_RUN) flow/views/abstract.tcl 2>&1 | tee $(VIEWS_DIR)/logs/abstract.log \
	  || { rm -f $@; exit 1; }

$(VIEWS_DIR)/bandicoot_aln.v $(VIEWS_DIR)/bandicoot_aln_physical.v &: $(VIEWS_DB) flow/views/netlist.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(VIEWS_RUN) flow/views/netlist.tcl 2>&1 | tee $(VIEWS_DIR)/logs/netlist.log \
	  || { rm -f $(VIEWS_DIR)/bandicoot_aln.v $(VIEWS_DIR)/bandicoot_aln_physical.v; exit 1; }

# PARASITICS
$(VIEWS_DIR)/bandicoot_aln.spef: $(VIEWS_DB) flow/views/parasitics.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(VIEWS_RUN) flow/views/parasitics.tcl 2>&1 | tee $(VIEWS_DIR)/logs/parasitics.log \
	  || { rm -f $@; exit 1; }

# TIMING MODELS
# write_timing_model counts a port's driving cell into every arc, so the
# models see the function mode without set_driving_cell. The output loads are
# swept for the tables, and a load set before the sweep hides the smaller ones,
# so set_load goes too. Each session writes the late and the early view of its corner.
$(VIEWS_DIR)/work/func_model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)/work
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' $< >$@
	! grep -q 'set_driving_cell\|set_load' $@ || { rm -f $@; echo "$@ still sets a driving cell or a load"; exit 1; }

$(VIEWS_DIR)/bandicoot_aln_%.lib $(VIEWS_DIR)/bandicoot_aln_%_early.lib: $(VIEWS_DB) $(VIEWS_DIR)/bandicoot_aln.spef \
    $(VIEWS_DIR)/work/func_model.sdc flow/views/timing_model.tcl flow/views/libraries.tcl
	set -o pipefail; VIEWS_CORNER=$* $(VIEWS_RUN) flow/views/timing_model.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/timing_model_$*.log || { rm -f $@; exit 1; }

# CONSTRAINTS BY MODE
$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc: $(VIEWS_DIR)/%.sdc: constraints/%.sdc $(VIEWS_DB) \
    $(VIEWS_DIR)/bandicoot_aln.spef flow/views/constraints.tcl flow/views/libraries.tcl
	@mkdir -p $(VIEWS_DIR)/work
	set -o pipefail; VIEWS_MODE=$* $(VIEWS_RUN) flow/views/constraints.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/constraints_$*.log || { rm -f $@; exit 1; }

# TIMING MODEL AGAINST THE FLAT BLOCK
# The flat run writes its port slacks, then the top-level run on the abstract and
# the Liberty view compares its own and fails beyond the tolerance.
$(VIEWS_DIR)/logs/model_check_%.log: $(VIEWS_DB) $(VIEWS_DIR)/bandicoot_aln.spef $(VIEWS_DIR)/func.sdc \
    $(VIEWS_DIR)/bandicoot_aln.lef $(VIEWS_DIR)/bandicoot_aln_%.lib $(VIEWS_DIR)/bandicoot_aln_%_early.lib \
    flow/views/model_check.tcl flow/views/libraries.tcl
	set -o pipefail; VIEWS_CORNER=$* VIEWS_SIDE=flat $(VIEWS_RUN) flow/views/model_check.tcl 2>&1 | tee $@.new
	set -o pipefail; VIEWS_CORNER=$* VIEWS_SIDE=top VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) \
	  $(VIEWS_RUN) flow/views/model_check.tcl 2>&1 | tee -a $@.new
	mv $@.new $@

# CHECK
$(VIEWS_DIR)/logs/check.log: $(VIEW_FILES) flow/views/check.tcl flow/views/gds_cells.py
	set -o pipefail; $(VIEWS_RUN) flow/views/check.tcl 2>&1 | tee $@.new
	mv $@.new $@
