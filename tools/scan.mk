# Scan shift simulation of the routed netlist

SCAN_DIR := $(BUILD)/scan_shift
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_BAD_RULE := tests/cases/scan_shift/broken_chain.sed
SCAN_SEED ?= 1
SCAN_THREADS ?= $(NUM_CORES)
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v))
SCAN_VT := R L SL
SCAN_MODELS = $(abspath $(sort $(wildcard $(SCAN_DIR)/cells/*.v)) \
  $(filter-out %/ICGx1_ASAP7_75t_R.v,$(sort $(wildcard tb/models/*.v))) tb/cowes_scan_tb.sv)
SCAN_SIM = $(POPPY) sim -f files.f -f ../chains.f --top cowes_scan_tb --seed $(SCAN_SEED) \
  --threads $(SCAN_THREADS) -nospecify

.PHONY: scan-shift

# The kit has RVT models only, so each threshold gets a copy under its own
# suffix. The kit's ICGx1 is left out of the copies because the bench has its
# own model of that cell.
$(SCAN_DIR)/cells/.done: $(SCAN_KIT_FILES) tb/models/ICGx1_ASAP7_75t_R.v tools/scan.mk
	@test -n "$(SCAN_KIT_FILES)" || { echo "scan-shift: no cell models in $(SCAN_KIT)"; exit 1; }
	@echo "scan-shift: cell models for $(SCAN_VT) in $(dir $@)"
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for vt in $(SCAN_VT); do \
	  for file in $(SCAN_KIT_FILES); do \
	    awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} /^endmodule/{skip = 0}' $$file \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(dir $@)$$(basename $$file .v)_$$vt.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" tb/models/ICGx1_ASAP7_75t_R.v > $(dir $@)ICGx1_ASAP7_75t_$$vt.v; \
	done
	@touch $@

# The routed netlist must pass, and the copy with a broken chain must fail
scan-shift: $(SCAN_DIR)/cells/.done
	@test -s $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/good $(SCAN_DIR)/bad

# Chain lengths
	@echo "scan-shift: chain lengths from $(SCAN_CHAINS)"
	@awk '$$1 == "chain" { print "+chain_length_" $$2 "=" $$4 }' $(SCAN_CHAINS) > $(SCAN_DIR)/chains.f
	@test $$(wc -l < $(SCAN_DIR)/chains.f) -eq 16 || { echo "scan-shift: $(SCAN_CHAINS) does not list 16 chains"; exit 1; }
	@{ echo "--timescale 1ns/1ps"; for file in $(SCAN_MODELS); do echo "$$file"; done; } > $(SCAN_DIR)/models.f

# Routed netlist
	@{ cat $(SCAN_DIR)/models.f; echo "$(abspath $(SCAN_NETLIST))"; } > $(SCAN_DIR)/good/files.f
	@echo "scan-shift: shifting through $(SCAN_NETLIST)"
	@cd $(SCAN_DIR)/good && $(SCAN_SIM) > scan.log 2>&1; status=$$?; \
	  grep "^scan: chain " scan.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "SCAN PASS" scan.log; then \
	    grep -m 5 -i "error" scan.log; echo "scan-shift: the routed netlist failed (exit $$status)"; exit 1; fi
	@echo "scan-shift: the routed netlist passed"

# Bad case
	@echo "scan-shift: breaking a chain with $(SCAN_BAD_RULE)"
	@sed -f $(SCAN_BAD_RULE) $(SCAN_NETLIST) > $(SCAN_DIR)/bad/broken.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/bad/broken.v || { echo "scan-shift: $(SCAN_BAD_RULE) changed nothing"; exit 1; }
	@{ cat $(SCAN_DIR)/models.f; echo "$(abspath $(SCAN_DIR))/bad/broken.v"; } > $(SCAN_DIR)/bad/files.f
	@cd $(SCAN_DIR)/bad && $(SCAN_SIM) > scan.log 2>&1; status=$$?; \
	  grep "^scan: chain .*FAIL" scan.log; grep "^SCAN FAIL" scan.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^SCAN FAIL" scan.log; then \
	    tail -2 scan.log; echo "scan-shift: the broken chain was not found (exit $$status)"; exit 1; fi
	@echo "scan-shift: the broken chain was found"
