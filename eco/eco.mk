# Page-boundary revision

BUILD_ECO ?= build/cowes_ser_eco
ECO_SOURCE = $(abspath $(BUILD_ECO))_source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/cowes_ser_eco.toml
ECO_BENCH_OUT = $(abspath $(BUILD_ECO))/signoff/eco_bench
ECO_THREADS ?= 2

# The design check also reads the specification and the flow settings that
# the design file names, the fault run calls make in the copy, and the record
# is kept in runs/, so doc/, flow/, runs/ and the Makefile with its includes
# are copied with the sources.
ECO_COPY := rtl tb model constraints signoff tests doc flow design.json Makefile tools scripts eco runs

# With --only the best verdict is PARTIAL, which the command gives only when
# every check that ran has passed.
ECO_ACCEPT := PASS PARTIAL

.PHONY: eco-source eco-bench

# Copy the sources and apply every patch in name order. A patch that leaves
# a hunk unapplied stops the target.
eco-source:
	@echo "eco-source: copying the sources to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_COPY) $(ECO_SOURCE)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$file"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$file || \
	    { echo "eco-source: $$file does not apply"; exit 1; }; \
	done
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied"

# Run the design, bench and coverage checks of the revision inside the copy.
# Its own runs, page_split and page_rate, are extra benches, which the
# coverage check runs and fails on.
eco-bench: eco-source
	@echo "eco-bench: sign-off checks design,bench,coverage of $(ECO_CONFIG)"
	cd $(ECO_SOURCE) && bash $(CURDIR)/scripts/signoff_step.sh $(ECO_BENCH_OUT).log "$(ECO_ACCEPT)" \
	  run $(ECO_CONFIG) --only design,bench,coverage -j $(ECO_THREADS) --out $(ECO_BENCH_OUT)

# Synthesis of the patched copy, with the base's synthesis script
.PHONY: eco-synth eco-patch eco-layout

ECO_NETLIST = $(BUILD_ECO)/synth/$(DESIGN).v

eco-synth: eco-source
	@echo "eco-synth: synthesizing $(ECO_SOURCE)/rtl"
	$(MAKE) --no-print-directory synth BUILD=$(BUILD_ECO) RTL_FILES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))"
	test -s $(ECO_NETLIST)

# Edits for the routed base. The change is the hand-written module of the
# patch in a wrapper of its own, synthesized alone. Its ports are placed on
# the base nets that simulate as the RTL signals of eco/anchors.tsv, so no
# net of the base is taken by name.
ECO_RESULTS = $(abspath $(BUILD))/results/asap7/$(DESIGN)/eco
ECO_REPORTS = $(abspath $(BUILD))/reports/asap7/$(DESIGN)/eco
ECO_PATCH = $(ECO_RESULTS)/eco_patch.tcl
ECO_FINAL = $(BUILD_ECO)/final
ECO_CELL_LIMIT ?= 400
ECO_WORK = $(abspath $(BUILD_ECO))/delta
ECO_MODULE = cowes_page_split_eco
ECO_BASE_REF = $(BUILD)/equiv/in/ref.v
eco_setting = $(shell sed -n 's/^\(export \)\?$(1) = //p' flow/config.mk)
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(call eco_setting,MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT, \
  $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ECO_MACRO_LIBERTY = $(foreach macro,$(call eco_setting,MACRO_NAMES),$(ECO_LIB_DIR)/$(macro).lib)

.PHONY: eco-anchors eco-delta

# Bit-level copy of the base's reference netlist, which keeps the RTL's
# names, for the simulation that places the ports
$(ECO_WORK)/ref_bits.json: $(ECO_BASE_REF)
	@mkdir -p $(ECO_WORK)
	printf '%s\n' 'read_liberty -lib $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ECO_MACRO_LIBERTY)' \
	  'read_verilog -icells $(abspath $(ECO_BASE_REF))' 'hierarchy -top $(DESIGN)' 'flatten' 'techmap' 'opt_clean' \
	  'write_json $@' > $(ECO_WORK)/ref_bits.ys
	yosys -q -l $(ECO_WORK)/ref_bits.log $(ECO_WORK)/ref_bits.ys
	test -s $@

eco-anchors: eco-source $(ECO_WORK)/ref_bits.json
	@test -s $(FINAL_RESULTS)/6_final.def || { echo "eco-anchors: no routed base $(FINAL_RESULTS)/6_final.def"; exit 1; }
	python3 scripts/eco_patch.py anchors --reference $(ECO_WORK)/ref_bits.json --top $(DESIGN) \
	  --ladder $(BUILD)/synth/stages/ladder.txt --def $(FINAL_RESULTS)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --anchors eco/anchors.tsv --module $(ECO_MODULE) --instance u_$(ECO_MODULE) --center u_emitter.u_builder. \
	  --table $(ECO_WORK)/anchors.json --wrapper $(ECO_WORK)/$(ECO_MODULE)_layout.sv

eco-patch: eco-delta
	@test -s $(ECO_NETLIST) || { echo "eco-patch: no netlist $(ECO_NETLIST), run make eco-synth"; exit 1; }
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_PATCH)
	python3 scripts/eco_patch.py patch --table $(ECO_WORK)/anchors.json \
	  --netlist $(ECO_WORK)/synth/$(ECO_MODULE)_layout.v --module $(ECO_MODULE)_layout \
	  --ladder $(ECO_WORK)/synth/stages/ladder.txt --revised-ladder $(BUILD_ECO)/synth/stages/ladder.txt \
	  --from-prefix u_$(ECO_MODULE). --to-prefix u_emitter.u_builder. --lef $(ECO_LEFS) \
	  --scan-flop $(call eco_setting,COWES_SCAN_FLOP) --tcl $(ECO_PATCH)
	test -s $(ECO_PATCH)

# Netlist of the revision for sign-off's equivalence check: the base's
# synthesized netlist with the same change, placed by the same simulation.
# Its ports must keep the polarity that the routed base gave them, so that
# one synthesis of the change serves both.
ECO_REVISED_NETLIST = $(BUILD_ECO)/netlist/$(DESIGN).v

.PHONY: eco-netlist
eco-netlist: eco-delta
	@test -s $(SYNTH_NETLIST) || { echo "eco-netlist: no base netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(ECO_REVISED_NETLIST))
	rm -f $(ECO_REVISED_NETLIST)
	python3 scripts/eco_patch.py anchors --reference $(ECO_WORK)/ref_bits.json --top $(DESIGN) \
	  --ladder $(BUILD)/synth/stages/ladder.txt --def $(SYNTH_NETLIST) --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --anchors eco/anchors.tsv --module $(ECO_MODULE) --instance u_$(ECO_MODULE) --center u_emitter.u_builder. \
	  --polarity-from $(ECO_WORK)/anchors.json --table $(ECO_WORK)/netlist_anchors.json \
	  --wrapper $(ECO_WORK)/netlist_wrapper.sv
	cmp $(ECO_WORK)/netlist_wrapper.sv $(ECO_WORK)/$(ECO_MODULE)_layout.sv
	python3 scripts/eco_patch.py patch --table $(ECO_WORK)/netlist_anchors.json \
	  --netlist $(ECO_WORK)/synth/$(ECO_MODULE)_layout.v --module $(ECO_MODULE)_layout \
	  --ladder $(ECO_WORK)/synth/stages/ladder.txt --revised-ladder $(BUILD_ECO)/synth/stages/ladder.txt \
	  --from-prefix u_$(ECO_MODULE). --to-prefix u_emitter.u_builder. --lef $(ECO_LEFS) \
	  --scan-flop $(call eco_setting,COWES_SCAN_FLOP) --verilog-in $(SYNTH_NETLIST) --verilog-out $(ECO_REVISED_NETLIST)
	test -s $(ECO_REVISED_NETLIST)

# The stage reads the base's final database, the hold margin ECO's, and
# writes the revision's under the variant eco. Fillers are cleared this far (um) around each new cell,
# and hold misses that repair leaves get up to this many buffers. Repair
# holds the edits' endpoints to a hold margin of 20 ps, above the base's 8,
# because the scan paths between new flops lost up to 23 ps from placement
# to sign-off. A spare gate serves a new cell within 10 um of its place:
# spares 30 um off left long wires, which cost more repair buffers than
# the spares saved. New flops sit within 4 um of a sink of their leaf, at
# most 4 to a leaf.
ECO_STAGE_SETTINGS = COWES_ECO_BASE=$(FINAL_VARIANT) COWES_ECO_PATCH=$(ECO_PATCH) COWES_ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
  COWES_ECO_FILL_WINDOW=2 COWES_ECO_SPARE_REACH=10 COWES_ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R COWES_ECO_HOLD_MENDS=40 \
  COWES_ECO_LEAF_FLOPS=4 COWES_ECO_CLOCK_REACH=4 COWES_ECO_SCAN_ENABLE_FANOUT=12 COWES_ECO_SCAN_ENABLE_BUFFER=BUFx4f_ASAP7_75t_R \
  COWES_ECO_HOLD_MARGIN=20 COWES_ECO_GLOBAL_PLACE=1 COWES_ECO_IMPROVE_EFFORT=2

# The revision's own paths then get the hold margin ECO's rounds, in place.
eco-layout: eco-patch $(HOLD_GATED_LIBS)
	@test -s $(FINAL_RESULTS)/6_final.odb || { echo "eco-layout: no routed base $(FINAL_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/eco.txt
	$(BACKEND) $(ECO_TOOLS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco $(ECO_STAGE_SETTINGS)
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_REPORTS)/eco.txt
	$(call hold_rounds,$(ECO_RESULTS),$(ECO_REPORTS),eco,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def)
	$(ORFS) FLOW_VARIANT=eco do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN).gds
	@echo "eco-layout: $(ECO_FINAL)/$(DESIGN).def and .gds written, report in $(ECO_REPORTS)/eco.txt"

# Frozen table of the revision's sign-off, from the stage's report. A report
# with neither new flops nor removed cells must be rejected.
.PHONY: eco-frozen
eco-frozen:
	@test -s $(ECO_REPORTS)/eco.txt || { echo "eco-frozen: no report $(ECO_REPORTS)/eco.txt, run make eco-layout"; exit 1; }
	python3 scripts/eco_frozen.py --report $(ECO_REPORTS)/eco.txt --output signoff/cowes_ser_eco_frozen.toml
	@echo "eco-frozen: an empty report must fail"
	@python3 scripts/eco_frozen.py --report /dev/null --output $(abspath $(BUILD_ECO))/frozen_bad.toml; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "eco-frozen: the empty report gave $$status, not 1"; exit 1; fi

include tools/eco.mk

# The project's own checks on the revision: the final check of the DEF and
# the scan shift through every chain of the routed netlist
.PHONY: check-final-eco scan-shift-eco

# The stage times the revision at the slow and fast corners only, so the
# insertion delay is measured again at all three in a session of its own,
# as the base's final report does.
ECO_INSERTION = $(ECO_REPORTS)/insertion_corners.tsv

check-final-eco:
	@test -s $(ECO_FINAL)/$(DESIGN).def || { echo "check-final-eco: no routed revision in $(ECO_FINAL)"; exit 1; }
	rm -f $(ECO_INSERTION)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/insertion.tcl) RUN_LOG_NAME_STEM=6_insertion \
	  CORNERS="slow typ fast" COWES_INSERTION_REPORT=$(ECO_INSERTION)
	$(CHECK_INSERTION) $(ECO_INSERTION)
	$(CHECK_FINAL) $(ECO_FINAL)/$(DESIGN).def

# The ring clock's insertion delay of the revision, measured as the base's
.PHONY: insertion-ring-eco
insertion-ring-eco:
	@test -s $(ECO_FINAL)/$(DESIGN).def || { echo "insertion-ring-eco: no routed revision in $(ECO_FINAL)"; exit 1; }
	rm -f $(ECO_REPORTS)/insertion_ring.tsv
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/insertion.tcl) RUN_LOG_NAME_STEM=6_insertion_ring \
	  CORNERS="slow typ fast" COWES_INSERTION_CLOCK=ring_clk COWES_INSERTION_REPORT=$(abspath $(ECO_REPORTS))/insertion_ring.tsv
	$(CHECK_RING_INSERTION) $(ECO_REPORTS)/insertion_ring.tsv

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(abspath $(BUILD_ECO))/scan_shift \
	  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_REPORTS)/scan_chains.txt

# Picture of the routed revision
.PHONY: eco-picture
eco-picture:
	@test -s $(ECO_FINAL)/$(DESIGN).def || { echo "eco-picture: no routed revision in $(ECO_FINAL)"; exit 1; }
	rm -f $(ECO_REPORTS)/cowes_ser_eco_final.png
	$(PICTURE) COWES_PICTURE_DEF=$(abspath $(ECO_FINAL))/$(DESIGN).def COWES_PICTURE_PNG=$(ECO_REPORTS)/cowes_ser_eco_final.png
	test -s $(ECO_REPORTS)/cowes_ser_eco_final.png
