# ECO 3 on release 3.2's routed block, included by the top-level Makefile
#
# Release 3.3 is release 3.2 with eco/eco3.patch, made in metal alone: the
# pivot check of the solve accepts biased exponents 2 to 251. The patch is
# applied to a copy of release 3.2's sources (release 3.1's, flow/
# wide_sources.mk), and the patched RTL is synthesized with release 3.2's
# settings. The ECO logic is mapped onto the spare masters and carried into
# release 3.2's final database by the scripts of ECO 2, with release 3.2's
# files as the start. Release 3.2's files stay as they are.

ifndef LEVEL_AFRESH

ECO3_NAME := $(TOP)_eco3
ECO3_DIR := $(BUILD)/eco3
ECO3_PATCH := eco/eco3.patch
ECO3_SOURCE_DIR := $(ECO3_DIR)/src
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_COPY_PARTS := design.json rtl tb tests model
# The files that the patch changes
ECO3_PATCH_FILES := model/dpd_model.py rtl/dpd_solve.sv
ECO3_SYNTH_NETLIST := $(ECO3_DIR)/synth/$(TOP).v

# Synthesis in a build folder of the level's own, with release 3.2's
# settings; only the synthesis target is ever run in it
ECO3_MAKE = CORE_PERIOD_PS=1000 $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(ECO3_DIR) \
    DESIGN=$(ECO3_DESIGN)

.PHONY: eco3-sources eco3-sources-check eco3-sources-check-fails eco3-synth eco3-unit-test
.PHONY: function-eco3 eco3-function-full early-eco3

# Patched sources
#
# The patch must name exactly ECO3_PATCH_FILES, each of which it changes,
# and every other file of the copy must equal release 3.2's.

eco3_source_check = patched="$$(sed -n 's|^+++ b/\([^\t]*\).*|\1|p' $(ECO3_PATCH) | sort)"; \
    test -n "$$patched" && test "$$patched" = "$$(printf '%s\n' $(ECO3_PATCH_FILES) | sort)" \
        || { echo "eco3: $(ECO3_PATCH) does not name exactly the files of ECO3_PATCH_FILES"; exit 1; }; \
    files="$$(cd $(1) && find $(ECO3_COPY_PARTS) -type f | sort)"; \
    test "$$files" = "$$(cd $(WIDE_SOURCE_DIR) && find $(ECO3_COPY_PARTS) -type f | sort)" \
        || { echo "eco3: $(1) has files added or removed beside release 3.2's"; exit 1; }; \
    for file in $$files; do \
        case " $(ECO3_PATCH_FILES) " in \
            *" $$file "*) ! cmp -s $(WIDE_SOURCE_DIR)/$$file $(1)/$$file \
                || { echo "eco3: the patch leaves $$file as in release 3.2"; exit 1; } ;; \
            *) cmp -s $(WIDE_SOURCE_DIR)/$$file $(1)/$$file \
                || { echo "eco3: $$file of $(1) is not release 3.2's"; exit 1; } ;; \
        esac; \
    done

$(ECO3_DIR)/sources.sha256: $(WIDE_DESIGN) FORCE
	$(call content_stamp,$(WIDE_DIR)/sources.sha256 $(ECO3_PATCH) scripts/eco_design.py,eco3 sources)

$(ECO3_DESIGN): $(ECO3_DIR)/sources.sha256
	rm -rf $(ECO3_SOURCE_DIR).new
	mkdir -p $(ECO3_SOURCE_DIR).new
	cp -r $(addprefix $(WIDE_SOURCE_DIR)/,$(ECO3_COPY_PARTS)) $(ECO3_SOURCE_DIR).new/
	patch -p1 -s -d $(ECO3_SOURCE_DIR).new --no-backup-if-mismatch < $(ECO3_PATCH)
	$(call eco3_source_check,$(ECO3_SOURCE_DIR).new)
	rm -rf $(ECO3_SOURCE_DIR)
	mv $(ECO3_SOURCE_DIR).new $(ECO3_SOURCE_DIR)
	python3 scripts/eco_design.py $(ECO3_SOURCE_DIR) > $@.new
	mv $@.new $@

eco3-sources: $(ECO3_DESIGN)

eco3-sources-check: $(ECO3_DESIGN)
	$(call eco3_source_check,$(ECO3_SOURCE_DIR))
	@echo "eco3: $(ECO3_SOURCE_DIR) is release 3.2 with $(ECO3_PATCH)"

# The check must fail on a copy with one byte of an untouched RTL file changed
eco3-sources-check-fails: $(ECO3_DESIGN)
	rm -rf $(ECO3_DIR)/sources_fails
	mkdir -p $(ECO3_DIR)/sources_fails
	cp -r $(addprefix $(ECO3_SOURCE_DIR)/,$(ECO3_COPY_PARTS)) $(ECO3_DIR)/sources_fails/
	printf ' ' | dd of=$(ECO3_DIR)/sources_fails/rtl/dpd_fma.sv bs=1 seek=0 conv=notrunc status=none
	( $(call eco3_source_check,$(ECO3_DIR)/sources_fails) ) > $(ECO3_DIR)/sources_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO3_DIR)/sources_fails/check.log; \
	    test $$status -ne 0 && grep -q 'dpd_fma.sv' $(ECO3_DIR)/sources_fails/check.log

# The solve's unit bench in the patched copy
eco3-unit-test: $(ECO3_DESIGN)
	ln -sfn $(CURDIR)/tools $(ECO3_SOURCE_DIR)/tools
	bash $(ECO3_SOURCE_DIR)/tb/unit/run_solve.sh

# Synthesis of the patched RTL

eco3-synth: $(ECO3_DESIGN)
	$(ECO3_MAKE) synth

$(ECO3_SYNTH_NETLIST): eco3-synth ;

# Function checks of sign-off on the patched copy. Coverage and mutants
# take too long for CI and run in make signoff.

function-eco3: $(ECO3_DESIGN)
	signoff run signoff/$(ECO3_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(ECO3_DIR) -D start=$(WIDE_CTS_DIR) --out $(BUILD)/signoff/function_eco3

eco3-function-full: $(ECO3_DESIGN)
	signoff run signoff/$(ECO3_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    -D build=$(ECO3_DIR) -D start=$(WIDE_CTS_DIR) --out $(BUILD)/signoff/function_eco3_full

# Constraints judged on the synthesized netlist, before any layout
early-eco3: eco3-synth
	signoff run signoff/$(ECO3_NAME).toml -j $(SIGNOFF_CORES) -D build=$(ECO3_DIR) -D start=$(WIDE_CTS_DIR) \
	    --early $(ECO3_SYNTH_NETLIST) --out $(BUILD)/signoff/early_eco3

# The pivot range: the model check and the bench's cases
#
# tests/pivot_range holds a check of the model and two bench cases, at
# pivots of 0x7E7FFFFF and 0x7E7FFD09, which the pivot run plays through
# +cases=. Both pass on release 3.3's copy and fail on release 3.2's.

ECO3_PIVOT_CASES := $(notdir $(wildcard tests/pivot_range/cases/damping_*))
ECO3_PIVOT_BENCH := $(ECO3_DIR)/pivot_bench

.PHONY: eco3-model-check eco3-model-check-fails eco3-cases-check eco3-pivot-bench eco3-pivot-bench-fails eco3-pivot-gates

eco3-model-check: $(ECO3_DESIGN)
	python3 tests/pivot_range/check_model.py $(ECO3_SOURCE_DIR)

# Release 3.2's model accepts 759 pivots whose reciprocal square root is
# wrong and solves the two cases
eco3-model-check-fails: $(ECO3_DESIGN)
	python3 tests/pivot_range/check_model.py $(WIDE_SOURCE_DIR) > $(ECO3_DIR)/model_check_fails.log; status=$$?; 	    cat $(ECO3_DIR)/model_check_fails.log; test $$status -eq 1 	    && grep -q '^FAIL check 1: 759 accepted pivots get an inaccurate reciprocal square root, from 7e7ffd09 to 7e7fffff' 	        $(ECO3_DIR)/model_check_fails.log 	    && test $$(grep -c '^FAIL check 2: damping_7e7.* ends in LIMIT' $(ECO3_DIR)/model_check_fails.log) -eq 2

eco3-cases-check: $(ECO3_DESIGN)
	@test -n "$(ECO3_PIVOT_CASES)" || { echo "eco3: no cases in tests/pivot_range/cases"; exit 1; }
	python3 tests/pivot_range/gen_cases.py $(ECO3_SOURCE_DIR) --check

# The pivot run on each case: design file, build folder. A run's log is
# kept under the case's name.
define eco3_pivot_runs
	@test -n "$(ECO3_PIVOT_CASES)" || { echo "eco3: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2)/logs && mkdir -p $(2)/runs
	failed=0; for case in $(ECO3_PIVOT_CASES); do \
	    BENCH_DESIGN=$(1) BENCH_BUILD=$(2) BENCH_PLUSARGS=+cases=tests/pivot_range/cases/$$case \
	        bash tb/run.sh pivot > $(2)/runs/$$case.txt 2>&1 || failed=$$((failed + 1)); \
	    cp $(2)/logs/pivot.log $(2)/runs/$$case.log; \
	    echo "$$case: $$(grep -E '^pivot ' $(2)/runs/$$case.txt)"; \
	done; echo "$$failed of $(words $(ECO3_PIVOT_CASES)) failed" > $(2)/runs/failed.txt; cat $(2)/runs/failed.txt
endef

eco3-pivot-bench: $(ECO3_DESIGN)
	$(call eco3_pivot_runs,$(ECO3_DESIGN),$(ECO3_PIVOT_BENCH))
	grep -qx '0 of $(words $(ECO3_PIVOT_CASES)) failed' $(ECO3_PIVOT_BENCH)/runs/failed.txt

# On release 3.2's RTL each case must fail, with the update of the
# refused pivot sent to the actuator
eco3-pivot-bench-fails: $(ECO3_DESIGN)
	$(call eco3_pivot_runs,$(WIDE_DESIGN),$(ECO3_PIVOT_BENCH)_released)
	grep -qx '$(words $(ECO3_PIVOT_CASES)) of $(words $(ECO3_PIVOT_CASES)) failed' $(ECO3_PIVOT_BENCH)_released/runs/failed.txt
	for case in $(ECO3_PIVOT_CASES); do \
	    grep -q '^BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	        $(ECO3_PIVOT_BENCH)_released/runs/$$case.log || exit 1; \
	done

-include flow/eco3_layout.mk

# The mapping rule names the layout's spare masters, so it comes last
include tools/eco3.mk

endif
