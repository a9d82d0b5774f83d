# Back end of the layout flow

include tools/backend.mk

BACKEND := $(ORFS) $(BACKEND_TOOLS)
FINAL := $(BUILD)/final
LATER_THAN_CTS := $(RESULTS)/5_1_grt* $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
LATER_THAN_GRT := $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*

.PHONY: cts grt route final check-final check-final-cases check-feed final-pictures

cts: $(RESULTS)/4_cts.def

grt: $(RESULTS)/5_1_grt.def

route: $(RESULTS)/5_route.def

final: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(if $(filter hold,$(FINAL_VARIANT)),hold-eco)

# Clock trees, SRAM clocks and timing repair
$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def flow/clock_tree.tcl flow/clock_tree_done.tcl \
    flow/timing_report.tcl flow/scan_enable.tcl
	rm -f $(RESULTS)/4_* $(LATER_THAN_CTS)
	$(BACKEND) do-cts
	test -s $@

# Global route with repair, judged before detailed routing
$(RESULTS)/5_1_grt.def: $(RESULTS)/4_cts.def flow/global_route_start.tcl flow/global_route_done.tcl
	rm -f $(LATER_THAN_CTS)
	$(BACKEND) do-5_1_grt
	test -s $@

# Detailed route, antennas and filler cells
$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.def flow/route_done.tcl flow/fill_done.tcl
	rm -f $(LATER_THAN_GRT)
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $@

# Final database, parasitics and reports at each corner
$(RESULTS)/6_final.def: $(RESULTS)/5_route.def flow/final_done.tcl
	rm -f $(RESULTS)/6_*
	$(BACKEND) do-finish CORNERS="slow typ fast"
	test -s $@

# GDS merge of the cells, the macros and the routed design
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	rm -f $@
	$(BACKEND) do-gds
	test -s $@

# The files that sign-off reads, from the hold margin ECO where the level
# has one
$(FINAL)/$(DESIGN).def: $(FINAL_RESULTS)/6_final.def
	@mkdir -p $(FINAL)
	cp $< $@

$(FINAL)/$(DESIGN).gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(FINAL)
	cp $< $@

# Targets that sign-off does not measure. Each check must pass on the final
# design and reject each of its bad cases with status 1.
LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
CHECK_INSERTION := python3 scripts/check_insertion.py $(CONFIG_ARGS) --corners slow,typ,fast --report
CHECK_FINAL := python3 scripts/check_final.py --lef-dir $(LEF_DIR) $(CONFIG_ARGS) --pin-order $(PIN_ORDER) --def
INSERTION_CASES := $(wildcard tests/cases/check_insertion/*.tsv)
FINAL_CASES := $(wildcard tests/cases/check_final/*.def)

check-final: check-final-cases $(FINAL)/$(DESIGN).def
	$(CHECK_INSERTION) $(FINAL_REPORTS)/insertion_final.tsv
	$(CHECK_FINAL) $(FINAL)/$(DESIGN).def

check-final-cases:
	@for case in $(INSERTION_CASES); do \
	  echo "check-final: the bad case $$case must fail"; \
	  $(CHECK_INSERTION) $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-final: $$case gave $$status, not 1"; exit 1; fi; \
	done
	@for case in $(FINAL_CASES); do \
	  echo "check-final: the bad case $$case must fail"; \
	  $(CHECK_FINAL) $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-final: $$case gave $$status, not 1"; exit 1; fi; \
	done
	@echo "check-final: every bad case was rejected"

# The committed feed points must match the M9 straps of the final design
FEED_FILE := $(firstword $(wildcard signoff/$(LEVEL)_feed.toml) signoff/$(DESIGN)_feed.toml)
FEED_POINTS := python3 scripts/feed_points.py --output $(FEED_FILE) --check --def
FEED_CASES := $(wildcard tests/cases/feed_points/*.def)

check-feed: $(FINAL)/$(DESIGN).def
	$(FEED_POINTS) $(FINAL)/$(DESIGN).def
	@for case in $(FEED_CASES); do \
	  echo "check-feed: the bad case $$case must fail"; \
	  $(FEED_POINTS) $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-feed: $$case gave $$status, not 1"; exit 1; fi; \
	done

# Pictures of the global route's congestion and of the routed design
PICTURE := $(ORFS) run RUN_SCRIPT=$(abspath flow/stage_picture.tcl) RUN_LOG_NAME_STEM=stage_picture \
  OPENROAD_EXE=$(shell command -v openroad) QT_QPA_PLATFORM=offscreen
PICTURES := $(REPORTS)/cowes_ser_grt_congestion.png $(REPORTS)/cowes_ser_final.png

final-pictures: $(PICTURES)

$(REPORTS)/cowes_ser_grt_congestion.png: $(RESULTS)/5_1_grt.def flow/stage_picture.tcl
	rm -f $@
	$(PICTURE) COWES_PICTURE_DEF=$< COWES_PICTURE_CONGESTION=$(REPORTS)/congestion.rpt \
	  COWES_PICTURE_WIRES=0 COWES_PICTURE_PNG=$@
	test -s $@

$(REPORTS)/cowes_ser_final.png: $(FINAL)/$(DESIGN).def flow/stage_picture.tcl
	rm -f $@
	$(PICTURE) COWES_PICTURE_DEF=$(abspath $<) COWES_PICTURE_PNG=$@
	test -s $@

# The routed design drawn over the base's die, so that the pictures of
# every level share one scale
SCALED_AREA := 0 0 342.954 230.040

.PHONY: final-picture-scaled
final-picture-scaled: $(REPORTS)/cowes_ser_final_scaled.png

$(REPORTS)/cowes_ser_final_scaled.png: $(FINAL)/$(DESIGN).def flow/stage_picture.tcl
	rm -f $@
	$(PICTURE) COWES_PICTURE_DEF=$(abspath $<) COWES_PICTURE_PNG=$@ COWES_PICTURE_AREA="$(SCALED_AREA)" \
	  COWES_PICTURE_WIDTH=600
	test -s $@

# The ring clock's insertion delay at every corner. The specification caps
# only the core clock's, so this is measured and reported, not bounded.
RING_INSERTION = $(FINAL_REPORTS)/insertion_ring.tsv
CHECK_RING_INSERTION := python3 scripts/check_insertion.py $(CONFIG_ARGS) --corners slow,typ,fast \
  --kinds register --no-limit --report
RING_INSERTION_CASE := tests/cases/check_insertion/missing_corner.tsv

.PHONY: insertion-ring
insertion-ring: $(FINAL_RESULTS)/6_final.def
	rm -f $(RING_INSERTION)
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(abspath flow/insertion.tcl) RUN_LOG_NAME_STEM=6_insertion_ring \
	  CORNERS="slow typ fast" COWES_INSERTION_CLOCK=ring_clk COWES_INSERTION_REPORT=$(abspath $(RING_INSERTION))
	$(CHECK_RING_INSERTION) $(RING_INSERTION)
	@echo "insertion-ring: the bad case $(RING_INSERTION_CASE) must fail"
	@$(CHECK_RING_INSERTION) $(RING_INSERTION_CASE); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "insertion-ring: $(RING_INSERTION_CASE) gave $$status, not 1"; exit 1; fi

# A speed grade keeps the base's die, pins and macro places. The bad case
# turns one descriptor bank round.
BASE_FINAL_DEF := build/cowes_ser/final/cowes_ser.def
SAME_FLOORPLAN := python3 scripts/check_same_floorplan.py --reference $(BASE_FINAL_DEF) --def
SAME_FLOORPLAN_CASE := tests/cases/check_same_floorplan/moved_macro.sed

.PHONY: check-same-floorplan
check-same-floorplan: $(FINAL)/$(DESIGN).def
	@test -s $(BASE_FINAL_DEF) || { echo "check-same-floorplan: no base DEF $(BASE_FINAL_DEF); make final first"; exit 1; }
	$(SAME_FLOORPLAN) $(FINAL)/$(DESIGN).def
	@echo "check-same-floorplan: the bad case $(SAME_FLOORPLAN_CASE) must fail"
	@sed -f $(SAME_FLOORPLAN_CASE) $(FINAL)/$(DESIGN).def > $(BUILD)/moved_macro.def
	@! cmp -s $(FINAL)/$(DESIGN).def $(BUILD)/moved_macro.def || { echo "check-same-floorplan: the bad case changed nothing"; exit 1; }
	@$(SAME_FLOORPLAN) $(BUILD)/moved_macro.def; status=$$?; rm -f $(BUILD)/moved_macro.def; \
	  if [ $$status -ne 1 ]; then echo "check-same-floorplan: the bad case gave $$status, not 1"; exit 1; fi
