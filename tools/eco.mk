# Tool options and equivalence of the page-boundary revision

# The ECO stage's repair must neither move base cells nor place the die
# again, which the router's setup moves otherwise do behind the clock tree.
ECO_TOOLS := 'COWES_ECO_REPAIR_ARGS=-skip_cell_moves -skip_placing_again'

# Equivalence of the revision's routed netlist with its RTL

EQUIV_ECO_DIR = $(BUILD_ECO)/equiv
EQUIV_ECO_STAGES = $(BUILD_ECO)/synth/stages
EQUIV_ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
EQUIV_ECO_DATABASE = $(ECO_RESULTS)/6_final.odb

.PHONY: equiv-eco

# The reference comes from the patched RTL without the scan outputs, and
# the netlists from the routed revision, as placed and with req_ready
# inverted for the bad case. The port buffers of the routed design are
# under dont_touch, which the bad case's inverter needs lifted, so the
# netlists are written from a copy without it. The proof must pass with exit 0 and the bad
# case must be found unequal (exit 1). The checker refuses paths through
# links, so it runs in the real folder.
equiv-eco:
	@test -s $(EQUIV_ECO_DATABASE) || { echo "equiv-eco: no routed revision $(EQUIV_ECO_DATABASE), run make eco-layout"; exit 1; }
	@test -n "$(EQUIV_ECO_RTL)" || { echo "equiv-eco: no sources in $(ECO_SOURCE)/rtl, run make eco-source"; exit 1; }
	@test -s $(EQUIV_ECO_STAGES)/ladder.txt || { echo "equiv-eco: no synthesis stages in $(EQUIV_ECO_STAGES), run make eco-synth"; exit 1; }
	@mkdir -p $(EQUIV_ECO_DIR)/in
	rm -f $(EQUIV_ECO_DIR)/in/ref.v $(EQUIV_ECO_DIR)/in/net.v $(EQUIV_ECO_DIR)/in/bad.v
	@echo "equiv-eco: writing the reference from $(words $(EQUIV_ECO_RTL)) sources"
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ECO_DIR)/ref_findings.txt --threads $(NUM_CORES) -o $(EQUIV_ECO_DIR)/in/ref.v $(EQUIV_ECO_RTL) \
	  > $(EQUIV_ECO_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_ECO_DIR)/ref.log; exit 1; }
	@grep -vE "^(wire|memory|module|file|box) " $(EQUIV_ECO_DIR)/ref_findings.txt | sed "s/^/equiv-eco: reference finding: /" || true
	@echo "equiv-eco: writing the routed netlists"
	printf '%s\n' 'read_db $(EQUIV_ECO_DATABASE)' \
	  'foreach inst [[ord::get_db_block] getInsts] { $$inst setDoNotTouch 0 }' \
	  'foreach net [[ord::get_db_block] getNets] { $$net setDoNotTouch 0 }' \
	  'write_db $(abspath $(EQUIV_ECO_DIR))/routed.odb' > $(EQUIV_ECO_DIR)/free.tcl
	$(LAYPNR) -exit -no_splash $(EQUIV_ECO_DIR)/free.tcl > $(EQUIV_ECO_DIR)/free.log 2>&1 || { tail -20 $(EQUIV_ECO_DIR)/free.log; exit 1; }
	EQUIV_DATABASE=$(abspath $(EQUIV_ECO_DIR))/routed.odb EQUIV_DIR=$(abspath $(EQUIV_ECO_DIR)) \
	  EQUIV_PHYSICAL_CELLS="TAPCELL* FILLER* DECAP*" EQUIV_BAD_INVERTER=INVx2_ASAP7_75t_R \
	  $(LAYPNR) -exit -no_splash tools/equiv_netlist.tcl \
	  > $(EQUIV_ECO_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_ECO_DIR)/netlist.log; exit 1; }
	test -s $(EQUIV_ECO_DIR)/in/net.v && test -s $(EQUIV_ECO_DIR)/in/bad.v
	for netlist in net bad; do \
	  sed -e "s|@NETLIST@|$$netlist|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@STAGES@|$$(realpath $(EQUIV_ECO_STAGES))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv_job.yaml > $(EQUIV_ECO_DIR)/$$netlist.yaml || exit 1; \
	done
	@echo "equiv-eco: proving the routed revision equal to its RTL"
	cd "$$(realpath $(EQUIV_ECO_DIR))" && rm -rf net && mkdir net && $(EQCHECK) --config net.yaml
	@echo "equiv-eco: the bad case, with req_ready inverted, must be found unequal"
	@cd "$$(realpath $(EQUIV_ECO_DIR))" && rm -rf bad && mkdir bad && $(EQCHECK) --config bad.yaml; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "equiv-eco: the bad case gave $$status, not 1"; exit 1; fi
	@echo "equiv-eco: the bad case was found unequal"

# Synthesis of the change alone, in its wrapper, with the design's rules
ECO_DELTA_SOURCES = $(ECO_WORK)/$(ECO_MODULE)_layout.sv eco/$(ECO_MODULE).sv $(ECO_SOURCE)/rtl/cowes_page_split.sv

eco-delta: eco-anchors
	@mkdir -p $(ECO_WORK)/synth
	ASAP7_USE_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/eco_synth.tcl $(ECO_WORK)/synth eco/$(ECO_MODULE).sdc $(NUM_CORES) $(ECO_MODULE)_layout \
	  $(ECO_DELTA_SOURCES) > $(ECO_WORK)/synth/synth.log 2>&1 || { tail -20 $(ECO_WORK)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(ECO_WORK)/synth/synth.log || true
	test -s $(ECO_WORK)/synth/$(ECO_MODULE)_layout.v
