# Cowes-SER build

DESIGN := cowes_ser
# The base revision, its speed grade cowes_ser_1100 or its compact
# derivative cowes_ser_u60, each level with settings of its own
LEVEL ?= cowes_ser
BUILD := build/$(LEVEL)
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# A level without functional constraints of its own takes the base's
FUNC_SDC ?= $(firstword $(wildcard constraints/$(LEVEL)_func.sdc) constraints/$(DESIGN)_func.sdc)
# Flow settings, a level's own file over the base's, and its pin order
FLOW_CONFIG := flow/config.mk $(wildcard flow/$(LEVEL).mk)
CONFIG_ARGS := $(addprefix --config ,$(FLOW_CONFIG))
PIN_ORDER := $(firstword $(wildcard flow/pin_order_$(subst cowes_ser_,,$(LEVEL)).tsv) flow/pin_order.tsv)
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

include tools/flow.mk

# Layout in the stock flow, with this project's settings and hooks
RESULTS := $(abspath $(BUILD))/results/asap7/$(DESIGN)/base
REPORTS := $(abspath $(BUILD))/reports/asap7/$(DESIGN)/base

# The base and the derivative hand over the routed design after the hold
# margin ECO, the speed grade its routed design as it stands.
HOLD_ECO_LEVELS := cowes_ser cowes_ser_u60
FINAL_VARIANT := $(if $(filter $(LEVEL),$(HOLD_ECO_LEVELS)),hold,base)
FINAL_RESULTS := $(abspath $(BUILD))/results/asap7/$(DESIGN)/$(FINAL_VARIANT)
FINAL_REPORTS := $(abspath $(BUILD))/reports/asap7/$(DESIGN)/$(FINAL_VARIANT)
FLOW_FILES := $(FLOW_CONFIG) $(PIN_ORDER) $(filter-out flow/global_route.tcl flow/picture.tcl flow/views.tcl flow/eco.tcl \
  flow/hold_eco.tcl flow/hold_timing.tcl flow/stage_picture.tcl,$(wildcard flow/*.tcl)) \
  $(wildcard constraints/*.sdc)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(FUNC_SDC)) COWES_LEVEL=$(LEVEL) $(ORFS_TOOLS)

.PHONY: synth floorplan place groute picture check-floorplan bench rates early ci clean xcheck tools-present signoff signoff-run signoff-rates

synth: $(SYNTH_NETLIST)

floorplan: $(RESULTS)/2_floorplan.def

place: $(RESULTS)/3_place.def

groute: $(RESULTS)/5_1_groute.def

$(RESULTS)/2_floorplan.def: $(SYNTH_NETLIST) $(FUNC_SDC) constraints/signoff_path.tcl $(FLOW_FILES)
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/5_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/signoff_path.tcl $(RESULTS)/
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def
	rm -f $(RESULTS)/3_* $(RESULTS)/5_*
	$(ORFS) do-place

# The stock flow's run target hides the tool's exit status, so each step
# removes its result first and checks that it was written.
$(RESULTS)/5_1_groute.def: $(RESULTS)/3_place.def flow/global_route.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_groute
	test -s $@

# Pictures of the placed design and of its congestion
PICTURES := $(REPORTS)/cowes_ser_placement.png $(REPORTS)/cowes_ser_congestion.png

picture: $(RESULTS)/5_1_groute.def
	rm -f $(PICTURES)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$(shell command -v openroad) QT_QPA_PLATFORM=offscreen
	test -s $(word 1,$(PICTURES)) && test -s $(word 2,$(PICTURES))

# The placed design must pass, and the bad case must be rejected
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
BAD_CASE := tests/cases/check_floorplan/bad_floorplan.def
BAD_SCAN_CASE := tests/cases/check_floorplan/bad_scan_chains.def
BAD_CHANNEL_CASE := tests/cases/check_floorplan/narrow_channel.def

# FLOORPLAN_ONLY names some of the checks, all of them when empty
FLOORPLAN_ONLY ?=

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --lef-dir $(LEF_DIR) $(CONFIG_ARGS) \
	  $(addprefix --only ,$(FLOORPLAN_ONLY))
	@echo "check-floorplan: the bad case must fail"
	@python3 scripts/check_floorplan.py --def $(BAD_CASE) --lef-dir $(LEF_DIR) $(CONFIG_ARGS); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "check-floorplan: the bad case gave $$status, not 1"; exit 1; fi
	@echo "check-floorplan: the bad case was rejected"
	@echo "check-floorplan: the unbalanced scan chains must fail"
	@python3 scripts/check_floorplan.py --def $(BAD_SCAN_CASE) --lef-dir $(LEF_DIR) $(CONFIG_ARGS) --only scan; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "check-floorplan: the scan case gave $$status, not 1"; exit 1; fi
	@echo "check-floorplan: the unbalanced scan chains were rejected"
	@echo "check-floorplan: the narrow channel must fail"
	@python3 scripts/check_floorplan.py --def $(BAD_CHANNEL_CASE) --lef-dir $(LEF_DIR) $(CONFIG_ARGS) --only channels; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "check-floorplan: the channel case gave $$status, not 1"; exit 1; fi
	@echo "check-floorplan: the narrow channel was rejected"

# Proof of the placed netlist against the RTL
include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
include flow/backend.mk
include flow/hold_eco.mk
include flow/views.mk
include eco/eco.mk

# Sign-off checks that need no routed layout. Each run gets its own folder,
# since a run empties the folder it writes to.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff
SIGNOFF_ACCEPT := PASS OPEN PARTIAL
# Cores of a whole sign-off run, all of them unless SIGNOFF_JOBS is set
SIGNOFF_JOBS ?=
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
PLACED_DEF := $(BUILD)/results/asap7/$(DESIGN)/base/3_place.def
# The speed grade's own runs and logs end in its tag
LEVEL_TAG := $(subst cowes_ser,,$(LEVEL))
BENCH_CHECKS := lock,design,bench
# Mutants join the bench checks once the bench passes, and coverage once
# the RTL is frozen.
CI_MUTANTS ?= 1
ifeq ($(CI_MUTANTS),1)
BENCH_CHECKS := $(BENCH_CHECKS),mutants,coverage
endif

bench:
	@echo "bench: sign-off checks $(BENCH_CHECKS)"
	bash scripts/signoff_step.sh $(SIGNOFF_OUT)/ci_bench.log "$(SIGNOFF_ACCEPT)" \
	  run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/ci_bench

# Rates and latency at the chosen lane count, from the bench figures of the
# last sign-off run that ran the bench
RATES_REPORT ?= $(SIGNOFF_OUT)/ci_bench/report.json
RATES_CASES := $(wildcard tests/cases/check_rates/*.json)

rates:
	python3 scripts/check_rates.py --report $(RATES_REPORT) --top rtl/cowes_ser.sv
	@for case in $(RATES_CASES); do \
	  echo "rates: the bad case $$case must fail"; \
	  python3 scripts/check_rates.py --report $$case --top rtl/cowes_ser.sv; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "rates: $$case gave $$status, not 1"; exit 1; fi; \
	done

early: $(RESULTS)/3_place.def
	@echo "early: constraints and taps of the placed design"
	test -s $(PLACED_DEF)
	bash scripts/signoff_step.sh $(SIGNOFF_OUT)/ci_early$(LEVEL_TAG).log "$(SIGNOFF_ACCEPT)" \
	  run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/ci_early$(LEVEL_TAG)

# Every step runs even after a failure, so that the summary counts all of
# them. After a failed placement the later steps take the DEF as it stands,
# to avoid placing again in each of them.
CI_STEPS := bench rates xcheck drain-bench stall-bench place equiv early check-floorplan grade-place grade-early grade-check-floorplan \
  u60-place u60-early u60-check-floorplan

# The speed grade's steps: grade-TARGET makes TARGET for cowes_ser_1100
GRADE := cowes_ser_1100

grade-%:
	@$(MAKE) --no-print-directory LEVEL=$(GRADE) $*

# The compact derivative's steps: u60-TARGET makes TARGET for cowes_ser_u60
DERIVATIVE := cowes_ser_u60

u60-%:
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) $*

ci:
	@passed=0; failed=0; keep=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $$keep; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=failed; failed=$$((failed + 1)); \
	    if [ $$step = place ]; then keep="-o $(RESULTS)/3_place.def"; fi; \
	  fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

# Whole sign-off of every level from a clean checkout, with the
# project's own checks of the targets that the command does not measure.
# Every step runs even after a failure, and the run is recorded.
SIGNOFF_STEPS := hold-eco final check-final check-feed scan-shift insertion-ring xcheck drain-bench stall-bench equiv-final views check-models signoff-run signoff-rates \
  eco-synth eco-layout eco-netlist eco-frozen check-final-eco scan-shift-eco insertion-ring-eco equiv-eco views-eco \
  check-models-eco signoff-eco-run \
  grade-final grade-check-final grade-check-same-floorplan grade-check-feed grade-scan-shift grade-insertion-ring grade-equiv-final \
  grade-views grade-check-models grade-signoff-run grade-signoff-rates \
  u60-hold-eco u60-final u60-check-final u60-check-feed u60-scan-shift u60-insertion-ring u60-equiv-final \
  u60-views u60-check-models u60-signoff-run u60-signoff-rates

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=failed; failed=$$((failed + 1)); \
	  fi; \
	  echo "signoff: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	for log in $(SIGNOFF_OUT)/cowes_ser.log $(SIGNOFF_OUT)/cowes_ser_eco.log $(SIGNOFF_OUT)/$(GRADE).log $(SIGNOFF_OUT)/$(DERIVATIVE).log; do \
	  verdict=$$(grep -h "^SIGNOFF " $$log 2>/dev/null | tail -1); \
	  echo "signoff: $$(basename $$log .log): $${verdict:-no verdict, the run did not take place}"; \
	done; \
	[ $$failed -eq 0 ]

signoff-run: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds
	@echo "signoff: every check of $(SIGNOFF_CONFIG)"
	bash scripts/signoff_step.sh $(SIGNOFF_OUT)/$(LEVEL).log "PASS OPEN" \
	  run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/$(LEVEL) $(SIGNOFF_CORES)

signoff-rates:
	$(MAKE) --no-print-directory rates RATES_REPORT=$(SIGNOFF_OUT)/$(LEVEL)/report.json

# Whole sign-off of the page-boundary revision. It runs in the patched copy,
# whose build folder links to the base's and the revision's builds, with the
# frozen table written from the ECO stage's report. The figures that it
# records in the copy are copied back to runs/signoff.csv.
ECO_LINKS = $(abspath $(BUILD_ECO))_links

signoff-eco-run:
	@test -s $(BUILD_ECO)/final/$(DESIGN).def || { echo "signoff: no routed revision in $(BUILD_ECO)/final"; exit 1; }
	@echo "signoff: every check of $(ECO_CONFIG)"
	mkdir -p $(ECO_LINKS)
	ln -sfn $(abspath $(BUILD)) $(ECO_LINKS)/$(DESIGN)
	ln -sfn $(abspath $(BUILD_ECO)) $(ECO_LINKS)/$(DESIGN)_eco
	rm -rf $(ECO_SOURCE)/build && ln -sfn $(ECO_LINKS) $(ECO_SOURCE)/build
	cp signoff/*.toml signoff/pending $(ECO_SOURCE)/signoff/
	cd $(ECO_SOURCE) && bash $(CURDIR)/scripts/signoff_step.sh $(abspath $(SIGNOFF_OUT))/cowes_ser_eco.log "PASS OPEN" \
	  run $(ECO_CONFIG) --record --out $(abspath $(SIGNOFF_OUT))/cowes_ser_eco $(SIGNOFF_CORES); status=$$?; \
	  { grep -v "^cowes_ser_eco," $(CURDIR)/runs/signoff.csv; grep "^cowes_ser_eco," $(ECO_SOURCE)/runs/signoff.csv; } > $(ECO_SOURCE)/record.csv && \
	  mv $(ECO_SOURCE)/record.csv $(CURDIR)/runs/signoff.csv && echo "signoff: the revision's recorded figures copied to runs/signoff.csv"; \
	  exit $$status
