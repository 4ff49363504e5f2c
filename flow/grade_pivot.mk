# Release 2.1: the 1228.8 MHz grade with the narrowed pivot check,
# included by the top-level Makefile
#
# Release 2.0 has no spare cells, so the change is laid out afresh rather
# than made in metal: release 1.1's sources (ECO 1's copy) and the model
# take eco/grade_pivot.patch, which makes the pivot check of the solve
# accept biased exponents 2 to 251, and the patched RTL runs through the
# grade's own stages and settings (flow/grade.mk) in a build folder of its
# own. Release 2.0's files stay as they are.

ifndef LEVEL_AFRESH

GRADE_PIVOT_NAME := $(TOP)_1229mhz_pivot
GRADE_PIVOT_DIR := $(BUILD)/grade_pivot
GRADE_PIVOT_PATCH := eco/grade_pivot.patch
GRADE_PIVOT_SOURCE_DIR := $(GRADE_PIVOT_DIR)/src
GRADE_PIVOT_SOURCE_DESIGN := $(GRADE_PIVOT_DIR)/patched_design.json
GRADE_PIVOT_DESIGN := $(GRADE_PIVOT_DIR)/design.json
GRADE_PIVOT_COPY_PARTS := design.json rtl tb tests
# The files that the patch changes
GRADE_PIVOT_PATCH_FILES := model/dpd_model.py rtl/dpd_solve.sv
GRADE_PIVOT_MODEL := $(sort $(wildcard model/*.py))
GRADE_PIVOT_FINAL_DIR := $(GRADE_PIVOT_DIR)/final
GRADE_PIVOT_FINAL_NETLIST := $(GRADE_PIVOT_FINAL_DIR)/$(TOP).v

# The grade's make, with this level's build folder, design file and
# sign-off configuration
GRADE_PIVOT_MAKE = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT_REPAIR_SLVT=0 LAYOUT_PIN_DEF=$(LAYOUT_FLOORPLAN) \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(GRADE_PIVOT_DIR) \
    DESIGN=$(GRADE_PIVOT_DESIGN) SYNTH_VTS='$(GRADE_SYNTH_VTS)' SYNTH_FLOP_VTS='$(GRADE_SYNTH_FLOP_VTS)' \
    LAYOUT_RECOVER=grade_recover SIGNOFF_CONFIG=signoff/$(GRADE_PIVOT_NAME).toml \
    XSTATE_ARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-pivot-sources grade-pivot-sources-check grade-pivot-sources-check-fails grade-pivot-unit-test
.PHONY: function-1229mhz-pivot early-1229mhz-pivot grade-pivot-own-checks grade-pivot-handoff

# Patched sources
#
# The copy takes release 1.1's design file, RTL, bench and cases from ECO
# 1's copy, and the model. The patch must name exactly
# GRADE_PIVOT_PATCH_FILES, each of which it changes, and every other file
# must equal release 1.1's.

grade_pivot_source_check = patched="$$(sed -n 's|^+++ b/\([^\t]*\).*|\1|p' $(GRADE_PIVOT_PATCH) | sort)"; \
    test -n "$$patched" && test "$$patched" = "$$(printf '%s\n' $(GRADE_PIVOT_PATCH_FILES) | sort)" \
        || { echo "grade pivot: $(GRADE_PIVOT_PATCH) does not name exactly the files of GRADE_PIVOT_PATCH_FILES"; exit 1; }; \
    files="$$(cd $(1) && find $(GRADE_PIVOT_COPY_PARTS) model -type f | sort)"; \
    test "$$files" = "$$( { (cd $(ECO_SOURCE_DIR) && find $(GRADE_PIVOT_COPY_PARTS) -type f); \
        printf '%s\n' $(GRADE_PIVOT_MODEL); } | sort)" \
        || { echo "grade pivot: $(1) has files added or removed beside release 1.1's"; exit 1; }; \
    for file in $$files; do \
        case $$file in model/*) released=$$file ;; *) released=$(ECO_SOURCE_DIR)/$$file ;; esac; \
        case " $(GRADE_PIVOT_PATCH_FILES) " in \
            *" $$file "*) ! cmp -s $$released $(1)/$$file \
                || { echo "grade pivot: the patch leaves $$file as in release 1.1"; exit 1; } ;; \
            *) cmp -s $$released $(1)/$$file \
                || { echo "grade pivot: $$file of $(1) is not release 1.1's"; exit 1; } ;; \
        esac; \
    done

$(GRADE_PIVOT_DIR)/sources.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DIR)/sources.sha256 $(GRADE_PIVOT_PATCH) $(GRADE_PIVOT_MODEL) scripts/eco_design.py,grade pivot sources)

$(GRADE_PIVOT_SOURCE_DESIGN): $(GRADE_PIVOT_DIR)/sources.sha256
	rm -rf $(GRADE_PIVOT_SOURCE_DIR).new
	mkdir -p $(GRADE_PIVOT_SOURCE_DIR).new/model
	cp -r $(addprefix $(ECO_SOURCE_DIR)/,$(GRADE_PIVOT_COPY_PARTS)) $(GRADE_PIVOT_SOURCE_DIR).new/
	cp $(GRADE_PIVOT_MODEL) $(GRADE_PIVOT_SOURCE_DIR).new/model/
	patch -p1 -s -d $(GRADE_PIVOT_SOURCE_DIR).new --no-backup-if-mismatch < $(GRADE_PIVOT_PATCH)
	$(call grade_pivot_source_check,$(GRADE_PIVOT_SOURCE_DIR).new)
	rm -rf $(GRADE_PIVOT_SOURCE_DIR)
	mv $(GRADE_PIVOT_SOURCE_DIR).new $(GRADE_PIVOT_SOURCE_DIR)
	python3 scripts/eco_design.py $(GRADE_PIVOT_SOURCE_DIR) > $@.new
	mv $@.new $@

# Design file: the patched copy's, with clk at the grade's period
$(GRADE_PIVOT_DESIGN): $(GRADE_PIVOT_SOURCE_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $< --clock clk=$(GRADE_PERIOD_NS) > $@.new
	mv $@.new $@

grade-pivot-sources: $(GRADE_PIVOT_DESIGN)

grade-pivot-sources-check: $(GRADE_PIVOT_DESIGN)
	$(call grade_pivot_source_check,$(GRADE_PIVOT_SOURCE_DIR))
	@echo "grade pivot: $(GRADE_PIVOT_SOURCE_DIR) is release 1.1 with $(GRADE_PIVOT_PATCH)"

# The check must fail on a copy with one byte of an untouched RTL file changed
grade-pivot-sources-check-fails: $(GRADE_PIVOT_DESIGN)
	rm -rf $(GRADE_PIVOT_DIR)/sources_fails
	mkdir -p $(GRADE_PIVOT_DIR)/sources_fails
	cp -r $(addprefix $(GRADE_PIVOT_SOURCE_DIR)/,$(GRADE_PIVOT_COPY_PARTS) model) $(GRADE_PIVOT_DIR)/sources_fails/
	printf ' ' | dd of=$(GRADE_PIVOT_DIR)/sources_fails/rtl/dpd_fma.sv bs=1 seek=0 conv=notrunc status=none
	( $(call grade_pivot_source_check,$(GRADE_PIVOT_DIR)/sources_fails) ) > $(GRADE_PIVOT_DIR)/sources_fails/check.log 2>&1; \
	    status=$$?; cat $(GRADE_PIVOT_DIR)/sources_fails/check.log; \
	    test $$status -ne 0 && grep -q 'dpd_fma.sv' $(GRADE_PIVOT_DIR)/sources_fails/check.log

# The solve's unit bench in the patched copy
grade-pivot-unit-test: $(GRADE_PIVOT_DESIGN)
	ln -sfn $(CURDIR)/tools $(GRADE_PIVOT_SOURCE_DIR)/tools
	bash $(GRADE_PIVOT_SOURCE_DIR)/tb/unit/run_solve.sh

# What every run of the level starts from
GRADE_PIVOT_START := $(GRADE_PIVOT_DESIGN) $(LAYOUT_FLOORPLAN)

# Any stage of the top Makefile, run for the level: make grade-pivot-synth,
# grade-pivot-place, grade-pivot-final, grade-pivot-layout-reports and so on
grade-pivot-%: $(GRADE_PIVOT_START) FORCE
	$(GRADE_PIVOT_MAKE) $*

$(GRADE_PIVOT_FINAL_NETLIST): grade-pivot-final ;

# Function checks of sign-off on the patched copy, at the grade's clocks;
# coverage and mutants run in make signoff
function-1229mhz-pivot: $(GRADE_PIVOT_DESIGN)
	signoff run signoff/$(GRADE_PIVOT_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(GRADE_PIVOT_DIR) --out $(BUILD)/signoff/function_1229mhz_pivot

# Constraints judged on the synthesized netlist, before any layout
early-1229mhz-pivot: $(GRADE_PIVOT_START)
	$(GRADE_PIVOT_MAKE) synth
	signoff run signoff/$(GRADE_PIVOT_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_PIVOT_DIR) \
	    --early $(GRADE_PIVOT_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/early_1229mhz_pivot

# The project's own checks on the level's final block, the four-state
# reset at the grade's clock
grade-pivot-own-checks: $(GRADE_PIVOT_START)
	$(GRADE_PIVOT_MAKE) own-checks

# Hand-off views, with the LEF held to release 1.1's as release 2.0's is
grade-pivot-handoff: $(GRADE_PIVOT_START) $(HANDOFF_LEF)
	$(GRADE_PIVOT_MAKE) handoff

handoff: grade-pivot-handoff

# The pivot range: the model check and the bench's cases of
# tests/pivot_range, as for release 3.3. Release 2.1's model writes the
# same cases as release 3.3's. Each passes on release 2.1's copy and fails
# on release 2.0's (release 1.1's RTL and the project's model).

GRADE_PIVOT_CASES := $(notdir $(wildcard tests/pivot_range/cases/damping_*))
GRADE_PIVOT_BENCH := $(GRADE_PIVOT_DIR)/pivot_bench
GRADE_PIVOT_GATES_DIR := $(GRADE_PIVOT_DIR)/pivot_gates

.PHONY: grade-pivot-model-check grade-pivot-model-check-fails grade-pivot-cases-check
.PHONY: grade-pivot-pivot-bench grade-pivot-pivot-bench-fails grade-pivot-pivot-gates grade-pivot-pivot-gates-fails

grade-pivot-model-check: $(GRADE_PIVOT_DESIGN)
	python3 tests/pivot_range/check_model.py $(GRADE_PIVOT_SOURCE_DIR)

# Release 2.0's model, the project's own, accepts 759 pivots whose
# reciprocal square root is wrong and solves the two cases
grade-pivot-model-check-fails: $(GRADE_PIVOT_DESIGN)
	python3 tests/pivot_range/check_model.py $(CURDIR) > $(GRADE_PIVOT_DIR)/model_check_fails.log; status=$$?; \
	    cat $(GRADE_PIVOT_DIR)/model_check_fails.log; test $$status -eq 1 \
	    && grep -q '^FAIL check 1: 759 accepted pivots get an inaccurate reciprocal square root, from 7e7ffd09 to 7e7fffff' \
	        $(GRADE_PIVOT_DIR)/model_check_fails.log \
	    && test $$(grep -c '^FAIL check 2: damping_7e7.* ends in LIMIT' $(GRADE_PIVOT_DIR)/model_check_fails.log) -eq 2

grade-pivot-cases-check: $(GRADE_PIVOT_DESIGN)
	@test -n "$(GRADE_PIVOT_CASES)" || { echo "grade pivot: no cases in tests/pivot_range/cases"; exit 1; }
	python3 tests/pivot_range/gen_cases.py $(GRADE_PIVOT_SOURCE_DIR) --check

# The pivot run on each case at the grade's clocks: design file, build
# folder. A run's log is kept under the case's name.
define grade_pivot_runs
	@test -n "$(GRADE_PIVOT_CASES)" || { echo "grade pivot: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2)/logs && mkdir -p $(2)/runs
	failed=0; for case in $(GRADE_PIVOT_CASES); do \
	    BENCH_DESIGN=$(1) BENCH_BUILD=$(2) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
	        BENCH_PLUSARGS=+cases=tests/pivot_range/cases/$$case \
	        bash tb/run.sh pivot > $(2)/runs/$$case.txt 2>&1 || failed=$$((failed + 1)); \
	    cp $(2)/logs/pivot.log $(2)/runs/$$case.log; \
	    echo "$$case: $$(grep -E '^pivot ' $(2)/runs/$$case.txt)"; \
	done; echo "$$failed of $(words $(GRADE_PIVOT_CASES)) failed" > $(2)/runs/failed.txt; cat $(2)/runs/failed.txt
endef

grade-pivot-pivot-bench: $(GRADE_PIVOT_DESIGN)
	$(call grade_pivot_runs,$(GRADE_PIVOT_DESIGN),$(GRADE_PIVOT_BENCH))
	grep -qx '0 of $(words $(GRADE_PIVOT_CASES)) failed' $(GRADE_PIVOT_BENCH)/runs/failed.txt

# On release 2.0's RTL each case must fail, with the update of the
# refused pivot sent to the actuator
grade-pivot-pivot-bench-fails: $(GRADE_PIVOT_DESIGN) $(GRADE_DESIGN)
	$(call grade_pivot_runs,$(GRADE_DESIGN),$(GRADE_PIVOT_BENCH)_released)
	grep -qx '$(words $(GRADE_PIVOT_CASES)) of $(words $(GRADE_PIVOT_CASES)) failed' $(GRADE_PIVOT_BENCH)_released/runs/failed.txt
	for case in $(GRADE_PIVOT_CASES); do \
	    grep -q '^BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	        $(GRADE_PIVOT_BENCH)_released/runs/$$case.log || exit 1; \
	done

# The same cases gate by gate in the four-state simulator on the level's
# final netlist, and on release 2.0's, which must send the update. The kit
# models are listed in scripts/checks.mk, which the Makefile reads after
# this file, hence the path.
GRADE_PIVOT_MACRO_MODELS = $(foreach macro,$(MACROS),$(abspath $(GRADE_PIVOT_SOURCE_DIR)/rtl/macros/$(macro).sv))

# Netlist, folder: every case's run, and its verdict line
define grade_pivot_gates
	@test -n "$(GRADE_PIVOT_CASES)" || { echo "grade pivot: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	{ cat $(BUILD)/checks/models/cells.f; $(foreach model,$(GRADE_PIVOT_MACRO_MODELS),echo '-v $(model)';) \
	  echo '$(abspath $(1))'; echo '$(abspath $(GRADE_PIVOT_SOURCE_DIR)/tb/babbitt_dpd_tb.sv)'; } > $(2)/sim.f
	for case in $(GRADE_PIVOT_CASES); do \
	    timeout $(CHECK_TIMEOUT_S) tools/gate_sim.sh $(2)/sim.f babbitt_dpd_tb $(CHECK_THREADS) +test=pivot \
	        +cases=tests/pivot_range/cases/$$case > $(2)/$$case.log 2>&1; \
	    echo "$$case: status $$?, $$(grep -c '^BENCH FAIL' $(2)/$$case.log) failed checks," \
	        "first $$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$case.log | head -n 1)"; \
	done | tee $(2)/verdicts.txt
endef

grade-pivot-pivot-gates: $(BUILD)/checks/models/cells.f $(GRADE_PIVOT_FINAL_NETLIST)
	$(call grade_pivot_gates,$(GRADE_PIVOT_FINAL_NETLIST),$(GRADE_PIVOT_GATES_DIR))
	test $$(grep -c ': status 0, 0 failed checks, first BENCH PASS$$' $(GRADE_PIVOT_GATES_DIR)/verdicts.txt) \
	    -eq $(words $(GRADE_PIVOT_CASES))

grade-pivot-pivot-gates-fails: $(BUILD)/checks/models/cells.f | grade-final
	$(call grade_pivot_gates,$(GRADE_DIR)/final/$(TOP).v,$(GRADE_PIVOT_GATES_DIR)_released)
	test $$(grep -c ': status 0, [1-9][0-9]* failed checks, first BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	    $(GRADE_PIVOT_GATES_DIR)_released/verdicts.txt) -eq $(words $(GRADE_PIVOT_CASES))

endif
