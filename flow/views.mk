# Hand-off views of the final design

VIEWS_RESULTS ?= $(FINAL_RESULTS)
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

# The writer's stamp on the first line names the tool and its build. It is
# dropped from the abstract and the models, which are committed, so that
# they stay equal across tool builds.
VIEWS_UNSTAMP_LEF := sed -i '1{/^\#/d}'
VIEWS_UNSTAMP_LIB := sed -i '1{\|^/\*.*\*/$$|d}'

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) COWES_VIEWS_DATABASE=$(VIEWS_DATABASE) \
  COWES_VIEWS_DIR=$(abspath $(VIEWS_DIR))

# The page-boundary revision comes from its own results folder.
ECO_RESULTS ?= $(abspath $(BUILD))/results/asap7/$(DESIGN)/eco
ECO_VIEWS ?= $(BUILD)/views_eco

.PHONY: views views-eco views-commit checksums check-models check-models-eco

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
	$(VIEWS_UNSTAMP_LEF) $(VIEWS_DIR)/$(DESIGN).lef

# Each mode's constraints, with the port budgets fixed to this layout's
# reference register. The level's own functional SDC serves a speed grade.
$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(FUNC_SDC) $(VIEWS_DIR)/$(DESIGN).spef flow/views.tcl
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(VIEWS_NAME)_func COWES_VIEWS_STEP=mode \
	  COWES_VIEWS_SDC=$(abspath $<) COWES_VIEWS_OUTPUT=$(abspath $@)
	test -s $@

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: constraints/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN).spef flow/views.tcl
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(VIEWS_NAME)_shift COWES_VIEWS_STEP=mode \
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
	$(VIEWS_UNSTAMP_LIB) $@

$(VIEWS_DIR)/$(DESIGN)_pins.tsv: $(PIN_ORDER)
	@mkdir -p $(dir $@)
	rm -f $@
	cp $< $@
	test -s $@

# Committed copies of the abstract, the models and the pin order. Every
# view is made first, because the checksums take the files as they stand.
VIEWS_COMMITTED ?= views/$(LEVEL)
VIEWS_COMMIT := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_MODELS) $(VIEWS_DIR)/$(DESIGN)_pins.tsv

views-commit: $(VIEWS)
	$(MAKE) --no-print-directory checksums
	@mkdir -p $(VIEWS_COMMITTED)
	for view in $(VIEWS_COMMIT) $(CHECKSUMS); do cp $$view $(VIEWS_COMMITTED)/ || exit 1; done
	@echo "views-commit: $(words $(VIEWS_COMMIT) $(CHECKSUMS)) files of $(VIEWS_DIR) copied to $(VIEWS_COMMITTED)"

# Checksums of the hand-off files, with paths from the repository's root.
# The files are taken as they stand and never rebuilt here, so a missing or
# empty one fails the target.
CHECKSUM_DEF ?= $(FINAL)/$(DESIGN).def
CHECKSUM_FILES = $(patsubst $(CURDIR)/%,%,$(abspath $(CHECKSUM_DEF) $(VIEWS)))
CHECKSUMS = $(VIEWS_DIR)/$(DESIGN).md5

checksums:
	@for file in $(CHECKSUM_FILES); do \
	  case $$file in /*) echo "checksums: $$file lies outside the repository"; exit 1;; esac; \
	  test -s $$file || { echo "checksums: $$file is missing or empty"; exit 1; }; \
	done
	rm -f $(CHECKSUMS)
	{ echo "# Generated by make checksums; check with md5sum -c from the repository's root"; \
	  md5sum $(CHECKSUM_FILES); } > $(CHECKSUMS).part
	mv $(CHECKSUMS).part $(CHECKSUMS)
	@echo "checksums: $(words $(CHECKSUM_FILES)) files in $(CHECKSUMS)"

# Read-back check of the timing models. Each corner of the routed design is
# timed in a session of its own in openroad, which reads the DEF written
# with the database, and each model alone in sta. The models must pass, and
# each bad case, which damages a copy of the SS model, must fail.
CHECK_MODELS_DIR ?= build/check_models/$(LEVEL)/$(VIEWS_NAME)
CHECK_MODELS_DEF ?= $(abspath $(VIEWS_RESULTS))/6_final.def
CHECK_MODELS_SDC = $(VIEWS_WORK)/$(DESIGN)_model.sdc
CHECK_MODELS_CORNERS := ss tt ff
CHECK_MODELS_CASES := $(wildcard tests/cases/check_models/*.sed)
CHECK_MODELS_SCRIPT := $(abspath scripts/check_models.tcl)
CHECK_MODELS_RUN = COWES_MODELS_SDC=$(CHECK_MODELS_SDC) DESIGN_NAME=$(DESIGN) \
  sta -no_splash -exit $(CHECK_MODELS_SCRIPT)

check-models: $(foreach corner,$(CHECK_MODELS_CORNERS),$(CHECK_MODELS_DIR)/design_$(corner).tsv $(CHECK_MODELS_DIR)/model_$(corner).tsv)
	COWES_MODELS_STEP=compare COWES_MODELS_DIR=$(abspath $(CHECK_MODELS_DIR)) \
	  COWES_MODELS_CORNERS="$(CHECK_MODELS_CORNERS)" $(CHECK_MODELS_RUN)
	@for case in $(CHECK_MODELS_CASES); do \
	  echo "check-models: the bad case $$case must fail"; \
	  folder=$(CHECK_MODELS_DIR)/cases/$$(basename $$case .sed); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  sed -f $$case $(VIEWS_DIR)/$(DESIGN)_ss.lib > $$folder/$(DESIGN)_ss.lib; \
	  if cmp -s $(VIEWS_DIR)/$(DESIGN)_ss.lib $$folder/$(DESIGN)_ss.lib; then echo "check-models: $$case changed nothing"; exit 1; fi; \
	  cp $(CHECK_MODELS_DIR)/design_ss.tsv $$folder/; \
	  COWES_MODELS_STEP=model COWES_MODELS_DIR=$(abspath $$folder) COWES_MODELS_CORNER=ss \
	    COWES_MODELS_LIBRARY=$(abspath $$folder)/$(DESIGN)_ss.lib $(CHECK_MODELS_RUN) > $$folder/model.log 2>&1 || \
	    { cat $$folder/model.log; echo "check-models: $$case left no readable model"; exit 1; }; \
	  COWES_MODELS_STEP=compare COWES_MODELS_DIR=$(abspath $$folder) COWES_MODELS_CORNERS=ss \
	    $(CHECK_MODELS_RUN) > $$folder/compare.log 2>&1; status=$$?; \
	  grep "FAIL" $$folder/compare.log; \
	  if [ $$status -ne 1 ]; then echo "check-models: $$case gave $$status, not 1"; exit 1; fi; \
	done
	@echo "check-models: every bad case was rejected"

check-models-eco:
	$(MAKE) --no-print-directory check-models VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) VIEWS_NAME=views_eco

# Naming the DEF as a prerequisite would have make route the design again,
# so only its presence is checked. As in the other ORFS runs, each table is
# removed first and must be written again.
$(CHECK_MODELS_DIR)/design_%.tsv: $(VIEWS_DATABASE) $(VIEWS_DIR)/$(DESIGN).spef $(CHECK_MODELS_SDC) scripts/check_models.tcl
	@test -n "$(VIEWS_CORNER_$*)" || { echo "check-models: no corner $*"; exit 1; }
	@test -s $(CHECK_MODELS_DEF) || { echo "check-models: $(CHECK_MODELS_DEF) is missing or empty"; exit 1; }
	@mkdir -p $(dir $@)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CHECK_MODELS_SCRIPT) RUN_LOG_NAME_STEM=check_models_$* \
	  OPENROAD_EXE=$(shell command -v openroad) WORK_HOME=$(abspath $(CHECK_MODELS_DIR))/flow \
	  CORNERS=$(VIEWS_CORNER_$*) COWES_MODELS_STEP=design COWES_MODELS_CORNER=$* \
	  COWES_MODELS_DIR=$(abspath $(CHECK_MODELS_DIR)) COWES_MODELS_SDC=$(CHECK_MODELS_SDC) \
	  COWES_MODELS_DEF=$(CHECK_MODELS_DEF) COWES_MODELS_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN).spef
	test -s $@

$(CHECK_MODELS_DIR)/model_%.tsv: $(VIEWS_DIR)/$(DESIGN)_%.lib $(CHECK_MODELS_SDC) scripts/check_models.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	COWES_MODELS_STEP=model COWES_MODELS_DIR=$(abspath $(CHECK_MODELS_DIR)) COWES_MODELS_CORNER=$* \
	  COWES_MODELS_LIBRARY=$(abspath $<) $(CHECK_MODELS_RUN)
	test -s $@
