# Release 3.1's RTL beside release 3.0's on the bench, included by the top-level Makefile

ifndef LEVEL_AFRESH

WIDE_COMPARE_DIR := $(BUILD)/wide_compare
WIDE_COMPARE_CASES := tests/cases/wide_compare
WIDE_COMPARE_FAULT := $(WIDE_COMPARE_CASES)/sram_256x256_uv_swapped.patch
WIDE_COMPARE_FAULT_RUN := workload

.PHONY: wide-compare wide-compare-fails

# Both levels' RTL, renamed r30_ and r31_, stand under a shim top of the
# same ports, which drives the ports from release 3.1's copy and stops a
# run at the first edge of either clock where an output of the two differs.
# Every run of release 3.0's bench must pass.
compare_bench = python3 scripts/compare_bench.py --old $(COMPACT_DESIGN) --old-prefix r30_ \
    --new $(WIDE_DESIGN) --new-prefix r31_ --out $(1)$(2)

wide-compare: $(COMPACT_DESIGN) $(WIDE_DESIGN)
	@test -n "$(WIDE_DESIGN)" || { echo "wide compare: no release 3.1 design file (flow/wide_sources.mk)"; exit 1; }
	$(call compare_bench,$(WIDE_COMPARE_DIR)/pair)
	BENCH_DESIGN=$(WIDE_COMPARE_DIR)/pair/design.json BENCH_BUILD=$(WIDE_COMPARE_DIR)/pair/tb bash tb/run.sh

# The comparison must stop on a copy of release 3.1 whose RAM wrapper
# writes u and v into each other's bits
WIDE_COMPARE_FAULTY := $(WIDE_COMPARE_DIR)/faulty

wide-compare-fails: $(COMPACT_DESIGN) $(WIDE_DESIGN)
	@test -n "$(WIDE_SOURCE_DIR)" || { echo "wide compare: no release 3.1 sources (flow/wide_sources.mk)"; exit 1; }
	rm -rf $(WIDE_COMPARE_FAULTY)/src
	mkdir -p $(WIDE_COMPARE_FAULTY)/src
	cp -r $(addprefix $(WIDE_SOURCE_DIR)/,rtl tb) $(WIDE_COMPARE_FAULTY)/src/
	patch -p1 -s -d $(WIDE_COMPARE_FAULTY)/src --no-backup-if-mismatch < $(WIDE_COMPARE_FAULT)
	$(call compare_bench,$(WIDE_COMPARE_FAULTY), --new-root $(WIDE_COMPARE_FAULTY)/src)
	BENCH_DESIGN=$(WIDE_COMPARE_FAULTY)/design.json BENCH_BUILD=$(WIDE_COMPARE_FAULTY)/tb \
	    bash tb/run.sh $(WIDE_COMPARE_FAULT_RUN) > $(WIDE_COMPARE_FAULTY)/bench.log 2>&1; \
	    status=$$?; cat $(WIDE_COMPARE_FAULTY)/bench.log; \
	    log=$(WIDE_COMPARE_FAULTY)/tb/logs/$(WIDE_COMPARE_FAULT_RUN).log; \
	    test $$status -ne 0 && ! grep -q '^BENCH PASS' $$log \
	        && grep -E '^BENCH FAIL $(WIDE_COMPARE_FAULT_RUN): port [A-Za-z0-9_]+ differs at ' $$log \
	        || { echo "wide compare: no port difference stopped $(WIDE_COMPARE_FAULT_RUN) (log $$log)"; exit 1; }

endif
