# Tools of the Cowes-SER flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The layout steps run in laypnr, which takes OpenROAD's commands and the
# stock flow's scripts.
ORFS_TOOLS := OPENROAD_EXE=$(LAYPNR)

# Synthesis: the slow corner of each threshold, flops kept by name and
# polarity, and only flops with a scan twin
SYNTH_VT := RVT LVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL* DFF*_ASAP7_75t_L

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) constraints/signoff_path.tcl tools/synth.tcl tools/flow.mk
	@mkdir -p $(dir $@)
	@echo "synth: $(words $(RTL_FILES)) sources"
	ASAP7_USE_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/synth.tcl $(dir $@) $(FUNC_SDC) $(NUM_CORES) $(RTL_FILES) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001" $(dir $@)synth.log || true

# Check that every tool of the flow is installed
tools-present:
	@for command in signoff $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) python3 verilator; do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@test -f "$(FLOW_HOME)/Makefile" || { echo "tools: no flow scripts in $(FLOW_HOME)"; exit 1; }
	@echo "tools: all present"
