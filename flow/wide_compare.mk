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

# Stream runs
#
# Each is the bench's workload run on cases in which x, u, v and y differ
# in every sample, so that a swap of any two streams moves the data. The
# cases are written into the build folder and reach the bench through
# +cases. The shim reports a difference under +compare_run.
WIDE_COMPARE_GENERATOR := $(WIDE_COMPARE_CASES)/gen_streams.py
WIDE_COMPARE_STREAMS := $(WIDE_COMPARE_DIR)/streams
WIDE_COMPARE_STREAM_RUNS := streams_noise streams_tones

$(WIDE_COMPARE_STREAMS)/written: $(WIDE_COMPARE_GENERATOR) $(sort $(wildcard model/*.py)) $(wildcard tests/cases/pass0/*.hex)
	rm -rf $(@D)
	python3 $(WIDE_COMPARE_GENERATOR) --out $(@D) $(WIDE_COMPARE_STREAM_RUNS)
	touch $@

# Every stream run writes the bench's workload.log, so the log is renamed
# after the run, and the stream runs go before the bench's own workload run.
stream_run = { echo "run $(2): workload on $(WIDE_COMPARE_STREAMS)/$(2)"; \
    BENCH_DESIGN=$(1)/design.json BENCH_BUILD=$(1)/tb \
        BENCH_PLUSARGS="+cases=$(WIDE_COMPARE_STREAMS)/$(2) +compare_run=$(2)" bash tb/run.sh workload; \
    status=$$?; mv $(1)/tb/logs/workload.log $(1)/tb/logs/$(2).log; exit $$status; }

wide-compare: $(COMPACT_DESIGN) $(WIDE_DESIGN) $(WIDE_COMPARE_STREAMS)/written
	@test -n "$(WIDE_DESIGN)" || { echo "wide compare: no release 3.1 design file (flow/wide_sources.mk)"; exit 1; }
	$(call compare_bench,$(WIDE_COMPARE_DIR)/pair)
	for run in $(WIDE_COMPARE_STREAM_RUNS); do ( $(call stream_run,$(WIDE_COMPARE_DIR)/pair,$$run) ) || exit 1; done
	BENCH_DESIGN=$(WIDE_COMPARE_DIR)/pair/design.json BENCH_BUILD=$(WIDE_COMPARE_DIR)/pair/tb bash tb/run.sh

# The comparison must stop every stream run and the workload run on a copy
# of release 3.1 whose RAM wrapper writes u and v into each other's bits
WIDE_COMPARE_FAULTY := $(WIDE_COMPARE_DIR)/faulty

faulty_stopped = log=$(WIDE_COMPARE_FAULTY)/tb/logs/$(1).log; \
    test $$status -ne 0 && ! grep -q '^BENCH PASS' $$log \
        && grep -E "^BENCH FAIL $(1): port [A-Za-z0-9_]+ differs at " $$log \
        || { echo "wide compare: no port difference stopped $(1) (log $$log)"; exit 1; }

wide-compare-fails: $(COMPACT_DESIGN) $(WIDE_DESIGN) $(WIDE_COMPARE_STREAMS)/written
	@test -n "$(WIDE_SOURCE_DIR)" || { echo "wide compare: no release 3.1 sources (flow/wide_sources.mk)"; exit 1; }
	rm -rf $(WIDE_COMPARE_FAULTY)/src
	mkdir -p $(WIDE_COMPARE_FAULTY)/src
	cp -r $(addprefix $(WIDE_SOURCE_DIR)/,rtl tb) $(WIDE_COMPARE_FAULTY)/src/
	patch -p1 -s -d $(WIDE_COMPARE_FAULTY)/src --no-backup-if-mismatch < $(WIDE_COMPARE_FAULT)
	$(call compare_bench,$(WIDE_COMPARE_FAULTY), --new-root $(WIDE_COMPARE_FAULTY)/src)
	for run in $(WIDE_COMPARE_STREAM_RUNS); do \
	    ( $(call stream_run,$(WIDE_COMPARE_FAULTY),$$run) ) > $(WIDE_COMPARE_FAULTY)/bench_$$run.log 2>&1; \
	    status=$$?; cat $(WIDE_COMPARE_FAULTY)/bench_$$run.log; \
	    $(call faulty_stopped,$$run); \
	done
	BENCH_DESIGN=$(WIDE_COMPARE_FAULTY)/design.json BENCH_BUILD=$(WIDE_COMPARE_FAULTY)/tb \
	    bash tb/run.sh $(WIDE_COMPARE_FAULT_RUN) > $(WIDE_COMPARE_FAULTY)/bench.log 2>&1; \
	    status=$$?; cat $(WIDE_COMPARE_FAULTY)/bench.log; \
	    $(call faulty_stopped,$(WIDE_COMPARE_FAULT_RUN))

endif
