# Equivalence of the placed netlist with the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGES := $(BUILD)/synth/stages
EQUIV_BUDGET_S ?= 1200

# Liberty of every threshold, so that any cell the layout picks is known
EQUIV_VT := RVT LVT SLVT
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT), \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_comma := ,
equiv_space := $(subst x,,x x)
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv

# Reference from the RTL, without the scan outputs that only the layout drives
$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(dir $@)
	@echo "equiv: writing the reference from $(words $(RTL_FILES)) sources"
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref_findings.txt --threads $(NUM_CORES) -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -vE "^(wire|memory|module|file|box) " $(EQUIV_DIR)/ref_findings.txt | sed "s/^/equiv: reference finding: /" || true

# Netlists from the placed database: as placed, for the proof and the bad case
$(EQUIV_DIR)/in/net.v: $(RESULTS)/3_place.def tools/equiv_netlist.tcl
	@mkdir -p $(dir $@)
	rm -f $@ $(EQUIV_DIR)/in/bad.v
	EQUIV_DATABASE=$(RESULTS)/3_place.odb EQUIV_DIR=$(abspath $(EQUIV_DIR)) \
	  EQUIV_PHYSICAL_CELLS="TAPCELL*" EQUIV_BAD_INVERTER=INVx2_ASAP7_75t_R \
	  $(LAYPNR) -exit -no_splash tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	test -s $@ && test -s $(EQUIV_DIR)/in/bad.v

# The proof must pass with exit 0, and the bad case must be found unequal
# (exit 1). The checker refuses paths through links, so it runs in the real
# folder. The netlist must not be older than the placed DEF, because CI takes
# the DEF as it stands after a failed placement.
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v tools/equiv_job.yaml
	test -s $(RESULTS)/3_place.def && ! test $(RESULTS)/3_place.def -nt $(EQUIV_DIR)/in/net.v
	test -s $(EQUIV_STAGES)/ladder.txt
	for netlist in net bad; do \
	  sed -e "s|@NETLIST@|$$netlist|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@STAGES@|$$(realpath $(EQUIV_STAGES))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv_job.yaml > $(EQUIV_DIR)/$$netlist.yaml || exit 1; \
	done
	@echo "equiv: proving the placed netlist equal to the RTL"
	cd "$$(realpath $(EQUIV_DIR))" && rm -rf net && mkdir net && $(EQCHECK) --config net.yaml
	@echo "equiv: the bad case, with req_ready inverted, must be found unequal"
	@cd "$$(realpath $(EQUIV_DIR))" && rm -rf bad && mkdir bad && $(EQCHECK) --config bad.yaml; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "equiv: the bad case gave $$status, not 1"; exit 1; fi
	@echo "equiv: the bad case was found unequal"

# Equivalence of a routed netlist with its RTL

EQUIV_ROUTED_NAME ?= equiv-final
EQUIV_ROUTED_DIR ?= $(BUILD)/equiv_final
EQUIV_ROUTED_STAGES ?= $(EQUIV_STAGES)
EQUIV_ROUTED_RTL ?= $(RTL_FILES)
EQUIV_ROUTED_DATABASE ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: equiv-final

# The reference leaves out the scan outputs, and the netlists come from the
# routed database, as placed and with req_ready inverted for the bad case.
# The port buffers of a routed design are under dont_touch, which the bad
# case's inverter needs lifted, so the netlists are written from a copy
# without it. The proof must pass with exit 0 and the bad case must be found
# unequal (exit 1).
equiv-final:
	@test -s $(EQUIV_ROUTED_DATABASE) || { echo "$(EQUIV_ROUTED_NAME): no routed design $(EQUIV_ROUTED_DATABASE)"; exit 1; }
	@test -s $(EQUIV_ROUTED_STAGES)/ladder.txt || { echo "$(EQUIV_ROUTED_NAME): no synthesis stages in $(EQUIV_ROUTED_STAGES)"; exit 1; }
	@mkdir -p $(EQUIV_ROUTED_DIR)/in
	rm -f $(EQUIV_ROUTED_DIR)/in/ref.v $(EQUIV_ROUTED_DIR)/in/net.v $(EQUIV_ROUTED_DIR)/in/bad.v
	@echo "$(EQUIV_ROUTED_NAME): writing the reference from $(words $(EQUIV_ROUTED_RTL)) sources"
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ROUTED_DIR)/ref_findings.txt --threads $(NUM_CORES) -o $(EQUIV_ROUTED_DIR)/in/ref.v $(EQUIV_ROUTED_RTL) \
	  > $(EQUIV_ROUTED_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_ROUTED_DIR)/ref.log; exit 1; }
	@grep -vE "^(wire|memory|module|file|box) " $(EQUIV_ROUTED_DIR)/ref_findings.txt | sed "s/^/$(EQUIV_ROUTED_NAME): reference finding: /" || true
	@echo "$(EQUIV_ROUTED_NAME): writing the routed netlists"
	printf '%s\n' 'read_db $(abspath $(EQUIV_ROUTED_DATABASE))' \
	  'foreach inst [[ord::get_db_block] getInsts] { $$inst setDoNotTouch 0 }' \
	  'foreach net [[ord::get_db_block] getNets] { $$net setDoNotTouch 0 }' \
	  'write_db $(abspath $(EQUIV_ROUTED_DIR))/routed.odb' > $(EQUIV_ROUTED_DIR)/free.tcl
	$(LAYPNR) -exit -no_splash $(EQUIV_ROUTED_DIR)/free.tcl > $(EQUIV_ROUTED_DIR)/free.log 2>&1 || { tail -20 $(EQUIV_ROUTED_DIR)/free.log; exit 1; }
	EQUIV_DATABASE=$(abspath $(EQUIV_ROUTED_DIR))/routed.odb EQUIV_DIR=$(abspath $(EQUIV_ROUTED_DIR)) \
	  EQUIV_PHYSICAL_CELLS="TAPCELL* FILLER* DECAP*" EQUIV_BAD_INVERTER=INVx2_ASAP7_75t_R \
	  $(LAYPNR) -exit -no_splash tools/equiv_netlist.tcl \
	  > $(EQUIV_ROUTED_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_ROUTED_DIR)/netlist.log; exit 1; }
	test -s $(EQUIV_ROUTED_DIR)/in/net.v && test -s $(EQUIV_ROUTED_DIR)/in/bad.v
	for netlist in net bad; do \
	  sed -e "s|@NETLIST@|$$netlist|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@STAGES@|$$(realpath $(EQUIV_ROUTED_STAGES))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv_job.yaml > $(EQUIV_ROUTED_DIR)/$$netlist.yaml || exit 1; \
	done
	@echo "$(EQUIV_ROUTED_NAME): proving the routed netlist equal to its RTL"
	cd "$$(realpath $(EQUIV_ROUTED_DIR))" && rm -rf net && mkdir net && $(EQCHECK) --config net.yaml
	@echo "$(EQUIV_ROUTED_NAME): the bad case, with req_ready inverted, must be found unequal"
	@cd "$$(realpath $(EQUIV_ROUTED_DIR))" && rm -rf bad && mkdir bad && $(EQCHECK) --config bad.yaml; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "$(EQUIV_ROUTED_NAME): the bad case gave $$status, not 1"; exit 1; fi
	@echo "$(EQUIV_ROUTED_NAME): the bad case was found unequal"
