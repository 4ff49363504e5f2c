# Clock gate assertions of release 1.2, included by flow/lp.mk
#
# Each case below is a patch on top of release 1.2's sources that drops
# one cycle from a gate's enable. A copy with the patch runs pass0 on the
# top-level testbench, and the case passes only if the run fails and its
# log names the assertion of that gate. The copy takes the project's own
# cases, because the bench reads them from there and the design file must
# match them.

LP_SOURCE_DIR ?= $(BUILD)/lp/src
LP_DESIGN ?= $(BUILD)/lp/design.json
LP_FIRE_DIR ?= $(BUILD)/lp/assertions_fire
LP_FIRE_CASES ?= drop_ram_access:ram_clock_open drop_converter_load:converter_clock_open

.PHONY: lp-assertions-fire

lp-assertions-fire: $(LP_DESIGN)
	@failed=0; \
	for item in $(LP_FIRE_CASES); do \
	    case=$${item%%:*}; assertion=$${item#*:}; folder=$(LP_FIRE_DIR)/$$case; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp -r $(LP_SOURCE_DIR)/. $$folder/src; \
	    cp -r tests/cases/. $$folder/src/tests/cases/; \
	    patch -p1 -s -d $$folder/src --no-backup-if-mismatch < tests/cases/lp/$$case.patch || exit 1; \
	    python3 scripts/eco_design.py $$folder/src > $$folder/design.json || exit 1; \
	    BENCH_DESIGN=$$folder/design.json BENCH_BUILD=$$folder/tb bash tb/run.sh pass0 > $$folder/bench.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "[.]$$assertion\b" $$folder/tb/logs/pass0.log; then \
	        echo "lp assertions: $$case fires $$assertion"; \
	        grep -m 1 "[.]$$assertion\b" $$folder/tb/logs/pass0.log; \
	    else \
	        echo "lp assertions: $$case does not fire $$assertion (bench status $$status, log $$folder/bench.log)"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
