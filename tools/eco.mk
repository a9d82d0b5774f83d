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

# The reference comes from the patched RTL, and the netlists from the
# routed revision, by the routed proof of tools/equiv.mk.
equiv-eco:
	@test -n "$(EQUIV_ECO_RTL)" || { echo "equiv-eco: no sources in $(ECO_SOURCE)/rtl, run make eco-source"; exit 1; }
	@$(MAKE) --no-print-directory equiv-final EQUIV_ROUTED_NAME=equiv-eco EQUIV_ROUTED_DIR=$(EQUIV_ECO_DIR) \
	  EQUIV_ROUTED_STAGES=$(EQUIV_ECO_STAGES) EQUIV_ROUTED_DATABASE=$(EQUIV_ECO_DATABASE) \
	  'EQUIV_ROUTED_RTL=$(EQUIV_ECO_RTL)'

# Synthesis of the change alone, in its wrapper, with the design's rules
ECO_DELTA_SOURCES = $(ECO_WORK)/$(ECO_MODULE)_layout.sv eco/$(ECO_MODULE).sv $(ECO_SOURCE)/rtl/cowes_page_split.sv

eco-delta: eco-anchors
	@mkdir -p $(ECO_WORK)/synth
	ASAP7_USE_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/eco_synth.tcl $(ECO_WORK)/synth eco/$(ECO_MODULE).sdc $(NUM_CORES) $(ECO_MODULE)_layout \
	  $(ECO_DELTA_SOURCES) > $(ECO_WORK)/synth/synth.log 2>&1 || { tail -20 $(ECO_WORK)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(ECO_WORK)/synth/synth.log || true
	test -s $(ECO_WORK)/synth/$(ECO_MODULE)_layout.v
