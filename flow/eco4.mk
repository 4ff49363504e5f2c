# ECO 4 on release 1.3's routed block, included by the top-level Makefile
#
# Release 1.4 is release 1.3 with ECO 3's change, made in metal alone: the
# pivot check of the solve accepts biased exponents 2 to 251. Release
# 1.3's solve and model are release 3.2's, so eco/eco3.patch is applied
# to a copy of release 1.3's sources (ECO 2's copy), and the patched RTL is
# synthesized with release 1.3's settings. The ECO logic is mapped onto the
# spare masters and carried into release 1.3's final database by the
# scripts of ECO 2, with release 1.3's files as the start. Release 1.3's
# files stay as they are.

ifndef LEVEL_AFRESH

ECO4_NAME := $(TOP)_eco4
ECO4_DIR := $(BUILD)/eco4
ECO4_PATCH := eco/eco3.patch
ECO4_SOURCE_DIR := $(ECO4_DIR)/src
ECO4_DESIGN := $(ECO4_DIR)/design.json
ECO4_COPY_PARTS := design.json rtl tb tests model
# The files that the patch changes
ECO4_PATCH_FILES := model/dpd_model.py rtl/dpd_solve.sv
ECO4_SYNTH_NETLIST := $(ECO4_DIR)/synth/$(TOP).v

# Synthesis in a build folder of the level's own, with release 1.3's
# settings; only the synthesis target is ever run in it
ECO4_MAKE = CORE_PERIOD_PS=1000 $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(ECO4_DIR) \
    DESIGN=$(ECO4_DESIGN)

.PHONY: eco4-sources eco4-sources-check eco4-sources-check-fails eco4-synth eco4-unit-test
.PHONY: function-eco4 eco4-function-full early-eco4

# Patched sources
#
# The patch must name exactly ECO4_PATCH_FILES, each of which it changes,
# and every other file of the copy must equal release 1.3's.

eco4_source_check = patched="$$(sed -n 's|^+++ b/\([^\t]*\).*|\1|p' $(ECO4_PATCH) | sort)"; \
    test -n "$$patched" && test "$$patched" = "$$(printf '%s\n' $(ECO4_PATCH_FILES) | sort)" \
        || { echo "eco4: $(ECO4_PATCH) does not name exactly the files of ECO4_PATCH_FILES"; exit 1; }; \
    files="$$(cd $(1) && find $(ECO4_COPY_PARTS) -type f | sort)"; \
    test "$$files" = "$$(cd $(ECO2_SOURCE_DIR) && find $(ECO4_COPY_PARTS) -type f | sort)" \
        || { echo "eco4: $(1) has files added or removed beside release 1.3's"; exit 1; }; \
    for file in $$files; do \
        case " $(ECO4_PATCH_FILES) " in \
            *" $$file "*) ! cmp -s $(ECO2_SOURCE_DIR)/$$file $(1)/$$file \
                || { echo "eco4: the patch leaves $$file as in release 1.3"; exit 1; } ;; \
            *) cmp -s $(ECO2_SOURCE_DIR)/$$file $(1)/$$file \
                || { echo "eco4: $$file of $(1) is not release 1.3's"; exit 1; } ;; \
        esac; \
    done

$(ECO4_DIR)/sources.sha256: $(ECO2_DESIGN) FORCE
	$(call content_stamp,$(ECO2_DIR)/sources.sha256 $(ECO4_PATCH) scripts/eco_design.py,eco4 sources)

$(ECO4_DESIGN): $(ECO4_DIR)/sources.sha256
	rm -rf $(ECO4_SOURCE_DIR).new
	mkdir -p $(ECO4_SOURCE_DIR).new
	cp -r $(addprefix $(ECO2_SOURCE_DIR)/,$(ECO4_COPY_PARTS)) $(ECO4_SOURCE_DIR).new/
	patch -p1 -s -d $(ECO4_SOURCE_DIR).new --no-backup-if-mismatch < $(ECO4_PATCH)
	$(call eco4_source_check,$(ECO4_SOURCE_DIR).new)
	rm -rf $(ECO4_SOURCE_DIR)
	mv $(ECO4_SOURCE_DIR).new $(ECO4_SOURCE_DIR)
	python3 scripts/eco_design.py $(ECO4_SOURCE_DIR) > $@.new
	mv $@.new $@

eco4-sources: $(ECO4_DESIGN)

eco4-sources-check: $(ECO4_DESIGN)
	$(call eco4_source_check,$(ECO4_SOURCE_DIR))
	@echo "eco4: $(ECO4_SOURCE_DIR) is release 1.3 with $(ECO4_PATCH)"

# The check must fail on a copy with one byte of an untouched RTL file changed
eco4-sources-check-fails: $(ECO4_DESIGN)
	rm -rf $(ECO4_DIR)/sources_fails
	mkdir -p $(ECO4_DIR)/sources_fails
	cp -r $(addprefix $(ECO4_SOURCE_DIR)/,$(ECO4_COPY_PARTS)) $(ECO4_DIR)/sources_fails/
	printf ' ' | dd of=$(ECO4_DIR)/sources_fails/rtl/dpd_fma.sv bs=1 seek=0 conv=notrunc status=none
	( $(call eco4_source_check,$(ECO4_DIR)/sources_fails) ) > $(ECO4_DIR)/sources_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO4_DIR)/sources_fails/check.log; \
	    test $$status -ne 0 && grep -q 'dpd_fma.sv' $(ECO4_DIR)/sources_fails/check.log

# The solve's unit bench in the patched copy
eco4-unit-test: $(ECO4_DESIGN)
	ln -sfn $(CURDIR)/tools $(ECO4_SOURCE_DIR)/tools
	bash $(ECO4_SOURCE_DIR)/tb/unit/run_solve.sh

# Synthesis of the patched RTL

eco4-synth: $(ECO4_DESIGN)
	$(ECO4_MAKE) synth

$(ECO4_SYNTH_NETLIST): eco4-synth ;

# Function checks of sign-off on the patched copy. Coverage and mutants
# take too long for CI and run in make signoff.

function-eco4: $(ECO4_DESIGN)
	signoff run signoff/$(ECO4_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(ECO4_DIR) -D start=$(ECO2_DIR) --out $(BUILD)/signoff/function_eco4

eco4-function-full: $(ECO4_DESIGN)
	signoff run signoff/$(ECO4_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    -D build=$(ECO4_DIR) -D start=$(ECO2_DIR) --out $(BUILD)/signoff/function_eco4_full

# Constraints judged on the synthesized netlist, before any layout
early-eco4: eco4-synth
	signoff run signoff/$(ECO4_NAME).toml -j $(SIGNOFF_CORES) -D build=$(ECO4_DIR) -D start=$(ECO2_DIR) \
	    --early $(ECO4_SYNTH_NETLIST) --out $(BUILD)/signoff/early_eco4

# The pivot range: the model check and the bench's cases
#
# tests/pivot_range holds a check of the model and two bench cases, at
# pivots of 0x7E7FFFFF and 0x7E7FFD09, which the pivot run plays through
# +cases=. Both pass on release 1.4's copy and fail on release 1.3's.

ECO4_PIVOT_CASES := $(notdir $(wildcard tests/pivot_range/cases/damping_*))
ECO4_PIVOT_BENCH := $(ECO4_DIR)/pivot_bench

.PHONY: eco4-model-check eco4-model-check-fails eco4-cases-check eco4-pivot-bench eco4-pivot-bench-fails eco4-pivot-gates

eco4-model-check: $(ECO4_DESIGN)
	python3 tests/pivot_range/check_model.py $(ECO4_SOURCE_DIR)

# Release 1.3's model accepts 759 pivots whose reciprocal square root is
# wrong and solves the two cases
eco4-model-check-fails: $(ECO4_DESIGN)
	python3 tests/pivot_range/check_model.py $(ECO2_SOURCE_DIR) > $(ECO4_DIR)/model_check_fails.log; status=$$?; 	    cat $(ECO4_DIR)/model_check_fails.log; test $$status -eq 1 	    && grep -q '^FAIL check 1: 759 accepted pivots get an inaccurate reciprocal square root, from 7e7ffd09 to 7e7fffff' 	        $(ECO4_DIR)/model_check_fails.log 	    && test $$(grep -c '^FAIL check 2: damping_7e7.* ends in LIMIT' $(ECO4_DIR)/model_check_fails.log) -eq 2

eco4-cases-check: $(ECO4_DESIGN)
	@test -n "$(ECO4_PIVOT_CASES)" || { echo "eco4: no cases in tests/pivot_range/cases"; exit 1; }
	python3 tests/pivot_range/gen_cases.py $(ECO4_SOURCE_DIR) --check

# The pivot run on each case: design file, build folder. A run's log is
# kept under the case's name.
define eco4_pivot_runs
	@test -n "$(ECO4_PIVOT_CASES)" || { echo "eco4: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2)/logs && mkdir -p $(2)/runs
	failed=0; for case in $(ECO4_PIVOT_CASES); do \
	    BENCH_DESIGN=$(1) BENCH_BUILD=$(2) BENCH_PLUSARGS=+cases=tests/pivot_range/cases/$$case \
	        bash tb/run.sh pivot > $(2)/runs/$$case.txt 2>&1 || failed=$$((failed + 1)); \
	    cp $(2)/logs/pivot.log $(2)/runs/$$case.log; \
	    echo "$$case: $$(grep -E '^pivot ' $(2)/runs/$$case.txt)"; \
	done; echo "$$failed of $(words $(ECO4_PIVOT_CASES)) failed" > $(2)/runs/failed.txt; cat $(2)/runs/failed.txt
endef

eco4-pivot-bench: $(ECO4_DESIGN)
	$(call eco4_pivot_runs,$(ECO4_DESIGN),$(ECO4_PIVOT_BENCH))
	grep -qx '0 of $(words $(ECO4_PIVOT_CASES)) failed' $(ECO4_PIVOT_BENCH)/runs/failed.txt

# On release 1.3's RTL each case must fail, with the update of the
# refused pivot sent to the actuator
eco4-pivot-bench-fails: $(ECO4_DESIGN)
	$(call eco4_pivot_runs,$(ECO2_DESIGN),$(ECO4_PIVOT_BENCH)_released)
	grep -qx '$(words $(ECO4_PIVOT_CASES)) of $(words $(ECO4_PIVOT_CASES)) failed' $(ECO4_PIVOT_BENCH)_released/runs/failed.txt
	for case in $(ECO4_PIVOT_CASES); do \
	    grep -q '^BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	        $(ECO4_PIVOT_BENCH)_released/runs/$$case.log || exit 1; \
	done

-include flow/eco4_layout.mk

# The mapping rule names the layout's spare masters, so it comes last
include tools/eco4.mk

endif
