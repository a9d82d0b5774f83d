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
