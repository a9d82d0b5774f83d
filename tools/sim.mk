# Four-state simulation

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) model/cowes_model_pkg.sv \
  $(sort $(wildcard tb/cowes_tb_*.sv)) tb/cowes_ser_tb.sv

# The reset run checks that no valid, ready or scan output is unknown once
# reset has acted, with every register starting unknown.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: four-state run of test=reset_both"
	@{ echo "--timescale 1ns/1ps"; echo "+incdir+$(CURDIR)"; for file in $(XCHECK_SOURCES); do echo "$(CURDIR)/$$file"; done; } > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && $(POPPY) sim -f files.f --top cowes_ser_tb --seed 1 +test=reset_both +period_ns=1 \
	  > xcheck.log 2>&1 || { grep -m 3 "BENCH FAIL" xcheck.log; tail -2 xcheck.log; echo "xcheck: failed"; exit 1; }
	@tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx "BENCH PASS" || { tail -5 $(XCHECK_DIR)/xcheck.log; echo "xcheck: no BENCH PASS"; exit 1; }
	@echo "xcheck: passed"

# Directed runs of the inline data read cases, on the RTL and then on a copy
# with each mend taken out, which must fail
DRAIN_DIR := $(BUILD)/drain_bench
DRAIN_CASES := tests/cases/drain_bench
DRAIN_TESTS := bank_drain staging_parity
DRAIN_THREADS ?= 4
DRAIN_BENCH := $(sort $(wildcard tb/models/*.v)) model/cowes_model_pkg.sv tb/cowes_tb_fabric.sv tb/cowes_tb_ring.sv \
  tb/cowes_tb_scoreboard.sv tb/cowes_tb_workloads.sv tb/cowes_drain_tb.sv
DRAIN_SIM := $(POPPY) sim -f files.f --top cowes_drain_tb --seed 1 --threads $(DRAIN_THREADS) \
  --build-threads $(DRAIN_THREADS)

.PHONY: drain-bench

drain-bench:
	@rm -rf $(DRAIN_DIR) && mkdir -p $(DRAIN_DIR)/rtl
	@{ echo "--timescale 1ns/1ps"; for file in $(RTL_FILES) $(DRAIN_BENCH); do echo "$(CURDIR)/$$file"; done; } \
	  > $(DRAIN_DIR)/rtl/files.f
	@for test in $(DRAIN_TESTS); do \
	  echo "drain-bench: test=$$test on the RTL"; \
	  (cd $(DRAIN_DIR)/rtl && $(DRAIN_SIM) +test=$$test > $$test.log 2>&1); status=$$?; \
	  grep "^\[" $(DRAIN_DIR)/rtl/$$test.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(DRAIN_DIR)/rtl/$$test.log)" != "BENCH PASS" ]; then \
	    grep -m 5 "BENCH FAIL" $(DRAIN_DIR)/rtl/$$test.log; \
	    echo "drain-bench: test=$$test failed on the RTL (exit $$status)"; exit 1; fi; \
	  echo "drain-bench: test=$$test passed on the RTL"; \
	done
	@for test in $(DRAIN_TESTS); do \
	  copy=$(abspath $(DRAIN_DIR))/$$test; \
	  echo "drain-bench: taking the mend out with $(DRAIN_CASES)/$$test.patch"; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -p1 -d $$copy --quiet --forward < $(DRAIN_CASES)/$$test.patch || \
	    { echo "drain-bench: $(DRAIN_CASES)/$$test.patch does not apply"; exit 1; }; \
	  { echo "--timescale 1ns/1ps"; for file in $(RTL_FILES); do echo "$$copy/$$file"; done; \
	    for file in $(DRAIN_BENCH); do echo "$(CURDIR)/$$file"; done; } > $$copy/files.f; \
	  (cd $$copy && $(DRAIN_SIM) +test=$$test > $$test.log 2>&1); status=$$?; \
	  if [ $$status -eq 0 ] || ! tail -1 $$copy/$$test.log | grep -q "^BENCH FAIL: "; then \
	    tail -3 $$copy/$$test.log; echo "drain-bench: test=$$test passed without its mend (exit $$status)"; exit 1; fi; \
	  grep "BENCH FAIL" $$copy/$$test.log; \
	  echo "drain-bench: test=$$test failed without its mend, as it must"; \
	done

# Directed descriptor stall runs on the base and the page-boundary revision,
# each at eight and four lanes, and then on a copy of the base whose staging
# buffer lets the writes go first without inline data, which must fail
STALL_DIR := $(BUILD)/stall_bench
STALL_CASES := tests/cases/stall_bench
STALL_THREADS ?= 4
STALL_LANES := 8 4
STALL_BENCH := $(sort $(wildcard tb/models/*.v)) model/cowes_model_pkg.sv tb/cowes_tb_fabric.sv tb/cowes_tb_ring.sv \
  tb/cowes_tb_scoreboard.sv tb/cowes_tb_workloads.sv tb/cowes_stall_tb.sv
STALL_SIM := $(POPPY) sim -f files.f --top cowes_stall_tb --seed 1 --threads $(STALL_THREADS) \
  --build-threads $(STALL_THREADS)

.PHONY: stall-bench

stall-bench:
	@rm -rf $(STALL_DIR) && mkdir -p $(STALL_DIR)/base $(STALL_DIR)/revision
	@{ echo "--timescale 1ns/1ps"; for file in $(RTL_FILES) $(STALL_BENCH); do echo "$(CURDIR)/$$file"; done; } \
	  > $(STALL_DIR)/base/files.f
	@echo "stall-bench: applying eco/page_split_rtl.patch to a copy of rtl/ and design.json"
	@cp -r rtl design.json $(STALL_DIR)/revision/ && \
	  patch -p1 -d $(STALL_DIR)/revision --quiet --forward --no-backup-if-mismatch < eco/page_split_rtl.patch || \
	  { echo "stall-bench: eco/page_split_rtl.patch does not apply"; exit 1; }
	@{ echo "--timescale 1ns/1ps"; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(STALL_DIR)/revision/design.json | sed "s|^|$(abspath $(STALL_DIR))/revision/|"; \
	  for file in $(STALL_BENCH); do echo "$(CURDIR)/$$file"; done; } > $(STALL_DIR)/revision/files.f
	@for design in base revision; do \
	  for lanes in $(STALL_LANES); do \
	    run=$(STALL_DIR)/$$design/lanes$$lanes.log; \
	    echo "stall-bench: the $$design with NUM_LANES $$lanes"; \
	    start=$$(date +%s); \
	    (cd $(STALL_DIR)/$$design && $(STALL_SIM) -G NUM_LANES=$$lanes > lanes$$lanes.log 2>&1); status=$$?; \
	    grep "^\[.* cost " $$run; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$run)" != "BENCH PASS" ]; then \
	      grep -m 10 "BENCH FAIL" $$run; \
	      echo "stall-bench: the $$design with NUM_LANES $$lanes failed (exit $$status)"; exit 1; fi; \
	    echo "stall-bench: the $$design with NUM_LANES $$lanes passed in $$(($$(date +%s) - start)) s"; \
	  done; \
	done
	@copy=$(abspath $(STALL_DIR))/staging_rule; \
	  echo "stall-bench: taking the staging buffer's mend out with $(STALL_CASES)/staging_rule.patch"; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -p1 -d $$copy --quiet --forward < $(STALL_CASES)/staging_rule.patch || \
	    { echo "stall-bench: $(STALL_CASES)/staging_rule.patch does not apply"; exit 1; }; \
	  { echo "--timescale 1ns/1ps"; for file in $(RTL_FILES); do echo "$$copy/$$file"; done; \
	    for file in $(STALL_BENCH); do echo "$(CURDIR)/$$file"; done; } > $$copy/files.f; \
	  start=$$(date +%s); \
	  (cd $$copy && $(STALL_SIM) -G NUM_LANES=8 > lanes8.log 2>&1); status=$$?; \
	  grep "^\[.* cost " $$copy/lanes8.log; \
	  if [ $$status -eq 0 ] || ! tail -1 $$copy/lanes8.log | grep -q "^BENCH FAIL: "; then \
	    tail -3 $$copy/lanes8.log; echo "stall-bench: the base passed without the mend (exit $$status)"; exit 1; fi; \
	  grep "BENCH FAIL" $$copy/lanes8.log; \
	  echo "stall-bench: the base failed without the mend in $$(($$(date +%s) - start)) s, as it must"
