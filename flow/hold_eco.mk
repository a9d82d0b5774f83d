# Hold margin ECO on the routed design

HOLD_RESULTS = $(abspath $(BUILD))/results/asap7/$(DESIGN)/hold
HOLD_REPORTS = $(abspath $(BUILD))/reports/asap7/$(DESIGN)/hold
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# The stage repairs to 7 ps, 1 ps above the margin that the integration
# notes ask at sign-off, in up to three rounds of one delay cell an end.
HOLD_ECO_TARGET ?= 7
HOLD_ECO_MARGIN ?= 6
HOLD_ECO_ROUNDS ?= 3
# The router's result follows its thread count, which is pinned.
HOLD_ECO_THREADS := 8
HOLD_ECO_STAGE = $(BACKEND) NUM_CORES=$(HOLD_ECO_THREADS) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) \
  COWES_HOLD_ECO_TARGET=$(HOLD_ECO_TARGET) COWES_HOLD_ECO_CELL=BUFx2_ASAP7_75t_R COWES_HOLD_ECO_FILL_WINDOW=2

# Timing sessions in OpenROAD, which reads a routed DEF as sign-off does
HOLD_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(ECO_LEFS)
# Extraction counts the vias at the platform's resistance per cut
# (setRC.tcl), in ohms, which set_layer_rc keeps for estimates only.
HOLD_VIA_RESISTANCE := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
HOLD_GATED_LIB_DIR = $(abspath $(BUILD))/objects/hold_liberty
hold_liberty = $(foreach vt,RVT LVT SLVT, \
  $(HOLD_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(HOLD_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HOLD_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(HOLD_GATED_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HOLD_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(ECO_MACRO_LIBERTY)
HOLD_GATED_LIBS = $(foreach corner,FF SS,$(foreach vt,RVT LVT SLVT,$(HOLD_GATED_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# A clock gate's output arc holds only while ENA or SE is 1, and OpenSTA
# passes no edge through it once scan shift holds SE at 1, which leaves
# every register behind a gate untimed in that mode. The run-time copies of
# the register libraries drop that condition from the arc.
$(HOLD_GATED_LIB_DIR)/%.lib: $(HOLD_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ {previous = $$0; next} {print; previous = $$0}' $< > $@
	test -s $@

# One timing session of the DEF in the shell's $def, written under its
# $prefix, with the endpoints of the cell lists in $watch: corner, mode,
# session
hold_timing = COWES_ROOT=$(CURDIR) COWES_TIMING_DEF=$$def COWES_TIMING_CORNER=$(1) COWES_TIMING_MODE=$(2) \
  COWES_TIMING_OUT=$${prefix}_$(3) COWES_TIMING_SDC=$(abspath $(if $(filter func,$(2)),$(FUNC_SDC),$(SHIFT_SDC))) \
  COWES_TIMING_LEFS="$(HOLD_LEFS)" COWES_TIMING_LIBERTY="$(call hold_liberty,$(1))" \
  COWES_TIMING_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules COWES_HOLD_ECO_TARGET=$(HOLD_ECO_TARGET) \
  COWES_VIA_RESISTANCE="$(HOLD_VIA_RESISTANCE)" COWES_SRAM_CLOCK_PIN=$(call eco_setting,COWES_SRAM_CLOCK_PIN) \
  COWES_TIMING_WATCH="$$watch" openroad -no_splash -no_init -threads 2 -exit flow/hold_timing.tcl > $${prefix}_$(3).log 2>&1

# The four sessions of one design, side by side
HOLD_SESSIONS := ff_func ff_shift ss_func ss_shift
hold_time_all = echo "hold-eco: timing $$(basename $$def) at FF and SS in both modes"; \
  $(call hold_timing,FF,func,ff_func) & $(call hold_timing,FF,shift,ff_shift) & \
  $(call hold_timing,SS,func,ss_func) & $(call hold_timing,SS,shift,ss_shift) & \
  wait; \
  for session in $(HOLD_SESSIONS); do \
    test -s $${prefix}_$$session.tsv || { echo "hold-eco: the timing session $${prefix}_$$session failed"; exit 1; }; \
  done

HOLD_CHECK = python3 scripts/hold_margin.py --margin $(HOLD_ECO_MARGIN) --target $(HOLD_ECO_TARGET)
# Each bad case is a set of four sessions, one of them short of the margin
HOLD_CASES := $(sort $(patsubst %_ff_func.tsv,%,$(wildcard tests/cases/hold_margin/*_ff_func.tsv)))

# Rounds of the stage in one results folder: results and reports folders,
# the flow variant that they belong to, the routed database, DEF and SDC
# to start from. The design is timed at FF and SS in both modes, and a
# delay cell is put in front of every end under the target, until none is
# left or the rounds run out. Each round's design is timed again as
# sign-off times it. The last round's design becomes 6_final in the folder.
define hold_rounds
	@mkdir -p $(1) $(2)
	rm -f $(1)/6_hold_* $(2)/hold_* $(2)/timing_* $(2)/watch_*
	cp $(4) $(1)/6_hold_0.odb
	cp $(5) $(1)/6_hold_0.def
	cp $(basename $(4)).v $(1)/6_hold_0.v
	cp $(basename $(4)).sdc $(2)/hold_constraints.sdc
	@def=$(1)/6_hold_0.def; prefix=$(2)/timing_0; watch=; $(hold_time_all)
	@round=0; \
	while [ $$round -lt $(HOLD_ECO_ROUNDS) ]; do \
	  ends="$(foreach session,$(HOLD_SESSIONS),$(2)/timing_$${round}_$(session).ends)"; \
	  under=$$($(HOLD_CHECK) --count $$ends) || exit 1; \
	  echo "hold-eco: round $$round leaves $$under endpoints under $(HOLD_ECO_TARGET) ps"; \
	  [ $$under -eq 0 ] && break; \
	  next=$$((round + 1)); \
	  echo "hold-eco: round $$next, delay cells in front of $$under endpoints"; \
	  $(HOLD_ECO_STAGE) FLOW_VARIANT=$(3) CORNERS=fast RUN_LOG_NAME_STEM=6_hold_$$next COWES_HOLD_ECO_TAG=hold_$$next \
	    COWES_HOLD_ECO_FROM=6_hold_$$round.odb COWES_HOLD_ECO_TO=6_hold_$$next "COWES_HOLD_ECO_ENDS=$$ends" > /dev/null; \
	  test -s $(1)/6_hold_$$next.def || { echo "hold-eco: round $$next wrote no design"; exit 1; }; \
	  grep -h "^hold_eco:" $(abspath $(BUILD))/logs/asap7/$(DESIGN)/$(3)/6_hold_$$next.log; \
	  def=$(1)/6_hold_$$next.def; prefix=$(2)/timing_$$next; watch=; $(hold_time_all); \
	  round=$$next; \
	done; \
	echo "hold-eco: the design of round $$round is final"; \
	if [ $$round -gt 0 ]; then \
	  echo "hold-eco: slack at the repaired endpoints at SS and FF, before and after"; \
	  watch="$$(echo $(2)/hold_*_cells.tsv)"; \
	  def=$(1)/6_hold_0.def; prefix=$(2)/watch_before; \
	  $(call hold_timing,SS,func,ss_func) & $(call hold_timing,FF,func,ff_func) & \
	  def=$(1)/6_hold_$$round.def; prefix=$(2)/watch_after; \
	  $(call hold_timing,SS,func,ss_func) & $(call hold_timing,FF,func,ff_func) & \
	  wait; \
	  for side in before after; do for session in ss_func ff_func; do \
	    test -s $(2)/watch_$${side}_$$session.watch || { echo "hold-eco: no slack at the repaired endpoints, watch_$${side}_$$session"; exit 1; }; \
	  done; done; \
	fi; \
	for kind in odb def v; do cp $(1)/6_hold_$$round.$$kind $(1)/6_final.$$kind || exit 1; done; \
	cp $(2)/timing_$${round}_ff_func.spef $(1)/6_final.spef && \
	cp $(2)/hold_constraints.sdc $(1)/6_final.sdc && \
	$(HOLD_CHECK) --before $(2)/timing_0 --after $(2)/timing_$$round \
	  --cells $(2) --watch $(2)/watch --output $(2)/hold_eco.txt
	@for case in $(HOLD_CASES); do \
	  echo "hold-eco: the bad case $$case must fail"; \
	  $(HOLD_CHECK) --before $$case --after $$case --output /dev/null > /dev/null; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "hold-eco: $$case gave $$status, not 1"; exit 1; fi; \
	done
endef

.PHONY: hold-eco

hold-eco: $(HOLD_RESULTS)/6_final.gds $(HOLD_REPORTS)/insertion_final.tsv

# Clock gate lift ahead of the hold margin ECO, on a level that sets
# COWES_CLOCK_ECO_LATE: a clock gate above a port register that arrives
# more than that many ps after the mean at SS takes its clock one tree
# level higher, so that the port registers stay inside sign-off's window.
CLOCK_ECO_LEVELS := cowes_ser_u60
COWES_CLOCK_ECO_LATE := $(if $(filter $(LEVEL),$(CLOCK_ECO_LEVELS)),45)
CLOCK_RESULTS = $(abspath $(BUILD))/results/asap7/$(DESIGN)/clock
CLOCK_REPORTS = $(abspath $(BUILD))/reports/asap7/$(DESIGN)/clock
HOLD_FROM = $(if $(COWES_CLOCK_ECO_LATE),$(CLOCK_RESULTS),$(RESULTS))

$(CLOCK_RESULTS)/6_final.def: $(RESULTS)/6_final.def flow/clock_eco.tcl flow/timing_report.tcl $(FUNC_SDC)
	@test -s $(RESULTS)/6_final.odb || { echo "clock-eco: no routed design $(RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(CLOCK_RESULTS) $(CLOCK_REPORTS)
	rm -f $(CLOCK_RESULTS)/6_* $(CLOCK_REPORTS)/clock_eco*
	cp $(RESULTS)/6_final.odb $(CLOCK_RESULTS)/6_routed.odb
	$(BACKEND) NUM_CORES=$(HOLD_ECO_THREADS) run RUN_SCRIPT=$(abspath flow/clock_eco.tcl) FLOW_VARIANT=clock CORNERS=slow \
	  RUN_LOG_NAME_STEM=6_clock COWES_CLOCK_ECO_FROM=6_routed.odb COWES_CLOCK_ECO_LATE=$(COWES_CLOCK_ECO_LATE) \
	  COWES_CLOCK_ECO_SDC=$(abspath $(FUNC_SDC)) COWES_CLOCK_ECO_PORTS="req_* m_axi_* s_axi_* desc_*" COWES_TIMING_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  COWES_VIA_RESISTANCE="$(HOLD_VIA_RESISTANCE)" > /dev/null
	grep -h "^clock_eco:" $(abspath $(BUILD))/logs/asap7/$(DESIGN)/clock/6_clock.log
	cp $(RESULTS)/6_final.sdc $(CLOCK_RESULTS)/6_final.sdc
	test -s $@

.PHONY: clock-eco
clock-eco: $(CLOCK_RESULTS)/6_final.def

# The base and the derivative: the routed design of the flow, which stays
# as it is, or of the clock gate lift, into the variant hold
$(HOLD_RESULTS)/6_final.def: $(HOLD_FROM)/6_final.def flow/hold_eco.tcl flow/hold_timing.tcl flow/hold_eco.mk \
    scripts/hold_margin.py $(FUNC_SDC) $(SHIFT_SDC) $(HOLD_GATED_LIBS)
	@test -s $(HOLD_FROM)/6_final.odb || { echo "hold-eco: no routed design $(HOLD_FROM)/6_final.odb"; exit 1; }
	rm -f $(HOLD_RESULTS)/6_final.*
	$(call hold_rounds,$(HOLD_RESULTS),$(HOLD_REPORTS),hold,$(HOLD_FROM)/6_final.odb,$(HOLD_FROM)/6_final.def)

# A design that needs no delay cell has no stage log, so its log folder is
# made here for the GDS merge
$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_final.def
	rm -f $@
	mkdir -p $(abspath $(BUILD))/logs/asap7/$(DESIGN)/hold
	$(ORFS) FLOW_VARIANT=hold do-gds
	test -s $@

# Insertion delay of the repaired design at every corner, as the routed
# design's final report gives it
$(HOLD_REPORTS)/insertion_final.tsv: $(HOLD_RESULTS)/6_final.def
	rm -f $@
	$(ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=$(abspath flow/insertion.tcl) RUN_LOG_NAME_STEM=6_insertion \
	  CORNERS="slow typ fast" COWES_INSERTION_REPORT=$@
	test -s $@

# Picture of the repaired design with its delay cells marked
.PHONY: hold-eco-picture
hold-eco-picture: $(HOLD_RESULTS)/6_final.def
	rm -f $(HOLD_REPORTS)/cowes_ser_hold_eco.png
	$(PICTURE) COWES_PICTURE_DEF=$(HOLD_RESULTS)/6_final.def COWES_PICTURE_PNG=$(HOLD_REPORTS)/cowes_ser_hold_eco.png \
	  'COWES_PICTURE_MARK=hold_*_cell*' COWES_PICTURE_WIRES=0
	test -s $(HOLD_REPORTS)/cowes_ser_hold_eco.png
