# Page-boundary revision

BUILD_ECO ?= build/cowes_ser_eco
ECO_SOURCE = $(abspath $(BUILD_ECO))/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/cowes_ser_eco.toml
ECO_BENCH_OUT = $(abspath $(BUILD_ECO))/signoff/eco_bench
ECO_THREADS ?= 2

# The design check also reads the specification and the flow settings that
# the design file names, so doc/ and flow/ are copied with the sources.
ECO_COPY := rtl tb model constraints signoff tests doc flow design.json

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
