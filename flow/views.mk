# Hand-off views of the final design

VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_NAME ?= views
VIEWS_WORK = $(abspath $(BUILD))/objects/$(VIEWS_NAME)
VIEWS_DATABASE = $(abspath $(VIEWS_RESULTS))/6_final.odb
VIEWS_GDS = $(abspath $(VIEWS_RESULTS))/6_final.gds
VIEWS_MODES := func shift
VIEWS_CORNER_ss := slow
VIEWS_CORNER_tt := typ
VIEWS_CORNER_ff := fast

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _lvs.v .spef)
VIEWS_MODELS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_MODELS) \
  $(VIEWS_DIR)/$(DESIGN)_pins.tsv

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) COWES_VIEWS_DATABASE=$(VIEWS_DATABASE) \
  COWES_VIEWS_DIR=$(abspath $(VIEWS_DIR))

# The page-boundary revision comes from its own results folder.
ECO_RESULTS ?= $(abspath $(BUILD))/results/asap7/$(DESIGN)/eco
ECO_VIEWS ?= $(BUILD)/views_eco

.PHONY: views views-eco

views: $(VIEWS)
	@echo "views: $(words $(VIEWS)) views of $(VIEWS_DATABASE) in $(VIEWS_DIR)"
	@ls -l $(VIEWS)

views-eco:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) VIEWS_NAME=views_eco

# Views are made from a routed design only, so a missing database stops
# them here.
$(VIEWS_DATABASE):
	@echo "views: $@ is missing; route that revision to its final design first"
	@exit 1

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DATABASE)
	@mkdir -p $(dir $@)
	@test -s $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing or empty"; exit 1; }
	rm -f $@
	cp $(VIEWS_GDS) $@
	test -s $@

# Abstract, netlists and parasitics, in one session
$(VIEWS_LAYOUT) &: $(VIEWS_DATABASE) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_LAYOUT)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(VIEWS_NAME)_layout COWES_VIEWS_STEP=layout CORNERS=slow
	for view in $(VIEWS_LAYOUT); do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

# Each mode's constraints, with the port budgets fixed to this layout's
# reference register
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).spef flow/views.tcl
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(VIEWS_NAME)_$* COWES_VIEWS_STEP=mode \
	  COWES_VIEWS_SDC=$(abspath $<) COWES_VIEWS_OUTPUT=$(abspath $@)
	test -s $@

# The timing models take the functional constraints without their driving
# cells, since write_timing_model counts a port's driving cell into every
# arc, and those lines name the slow library.
$(VIEWS_WORK)/$(DESIGN)_model.sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	rm -f $@
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	test -s $@ && ! grep -q set_driving_cell $@

# Each corner is written in a session of its own, because with several
# corners loaded the fast model gets the slow clock-to-output.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_WORK)/$(DESIGN)_model.sdc flow/views.tcl
	@test -n "$(VIEWS_CORNER_$*)" || { echo "views: no corner $*"; exit 1; }
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(VIEWS_NAME)_$* COWES_VIEWS_STEP=model CORNERS=$(VIEWS_CORNER_$*) \
	  COWES_VIEWS_SDC=$(VIEWS_WORK)/$(DESIGN)_model.sdc COWES_VIEWS_OUTPUT=$(abspath $@)
	test -s $@

$(VIEWS_DIR)/$(DESIGN)_pins.tsv: flow/pin_order.tsv
	@mkdir -p $(dir $@)
	rm -f $@
	cp $< $@
	test -s $@
