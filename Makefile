# Babbitt-DPD build: synthesis, layout, equivalence and early sign-off

TOP := babbitt_dpd
BUILD := build
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The design file: release 1.0's, or a generated one of the same top
DESIGN ?= design.json
RTL_SOURCES := $(filter-out rtl/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)))
# The level's RAM masters, and their models beside the design's own RTL
MACROS := $(shell python3 scripts/design_macros.py $(DESIGN))
MACRO_MODEL_FILES := $(shell python3 scripts/design_macros.py --models $(DESIGN))
ifeq ($(strip $(MACROS)),)
$(error $(DESIGN) names no RAM masters)
endif
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Slow corner Liberty. Flops take the Vt flavours in SYNTH_FLOP_VTS and
# logic those in SYNTH_VTS, and clock gates stay RVT. Equivalence reads
# every flavour, because layout repair and leakage recovery swap cells
# between them.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS ?= RVT LVT
SYNTH_FLOP_VTS ?= RVT
ss_logic_libs = $(foreach vt,$(1),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
ss_flop_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(call ss_flop_libs,$(SYNTH_FLOP_VTS)) $(call ss_logic_libs,$(SYNTH_VTS)) $(MACRO_LIBS)
EQUIV_LIBS := $(call ss_flop_libs,RVT LVT SLVT) $(call ss_logic_libs,RVT LVT SLVT) $(MACRO_LIBS)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
COUNT_UNITS := u_capture u_basis u_lane_* u_int2fp u_solve u_solve.u_fma u_coef_out u_seq u_ring u_cdc

EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

.PHONY: all synth floorplan place equiv early FORCE
.PHONY: lint model-test cases-check unit-test bench function function-eco1 early-eco1 ci signoff
.DELETE_ON_ERROR:

all: synth

# Content stamps
#
# A stage is keyed on a digest of its inputs' content, its settings and the
# tool version. The stamp file is rewritten only when the digest changes,
# so new dates alone (a checkout, a touch) rebuild nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(DESIGN) $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_TOOL) $(CORE_PERIOD_PS))

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $< --design $(DESIGN) $(foreach unit,$(COUNT_UNITS),--unit '$(unit)') \
	    $(addprefix --liberty ,$(filter-out $(MACRO_LIBS),$(EQUIV_LIBS))) > $@
	cat $@

# Layout
#
# flow/layout.mk holds the floorplan and placement stages. It reads the
# synthesized netlist and the constraints of both modes from these names
# and gives back its floorplan, the placed DEF and the placed netlist.
export LAYOUT_NETLIST := $(SYNTH_NETLIST)
export LAYOUT_SDC := $(FUNC_SDC)
export LAYOUT_SHIFT_SDC := $(SHIFT_SDC)
-include flow/layout.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/grade.mk
-include flow/grade_pivot.mk
-include flow/lp.mk
-include flow/power.mk
-include flow/port_trace.mk
-include flow/eco2.mk
-include flow/compact.mk
-include flow/wide_sources.mk
-include flow/wide.mk
-include flow/wide_compare.mk
-include flow/wide_cts.mk
-include flow/eco3.mk
-include flow/eco4.mk
-include flow/lint_levels.mk

floorplan: $(LAYOUT_FLOORPLAN)
	@test -n "$(LAYOUT_FLOORPLAN)" || { echo "flow/layout.mk gives no floorplan stage"; exit 1; }

place: $(LAYOUT_PLACED_DEF) $(LAYOUT_PLACED_NETLIST)
	@test -n "$(LAYOUT_PLACED_DEF)" -a -n "$(LAYOUT_PLACED_NETLIST)" || { echo "flow/layout.mk gives no placement stage"; exit 1; }

# Equivalence of the last placed netlist with the RTL

EQUIV_NETLIST = $(LAYOUT_PLACED_NETLIST)

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@test -n "$(EQUIV_NETLIST)" || { echo "no placed netlist to compare"; exit 1; }
	$(call content_stamp,$(DESIGN) $(RTL_SOURCES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) scripts/drop_output.py tools/tools.mk $(EQUIV_LIBS),$(EQUIV_TOOL) $(EQUIV_THREADS) $(EQUIV_WALL_S))

# Early sign-off of the constraints and taps on the placed DEF

SIGNOFF_CORES ?= 4
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(LAYOUT_PLACED_DEF)
	@test -n "$(LAYOUT_PLACED_DEF)" || { echo "no placed DEF to judge"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D build=$(BUILD) --early $(LAYOUT_PLACED_DEF)

# Release 1.0 is not placed in CI, so its constraints are judged on its
# synthesized netlist
early-synth: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) -D build=$(BUILD) --early $(SYNTH_NETLIST) \
	    --out $(BUILD)/signoff/early_synth

# Model, unit benches and the function checks of sign-off

lint:
	bash scripts/lint.sh

model-test:
	python3 -m model.tests.run

# Every generated case must equal what its generator writes now
cases-check:
	python3 -m model.gen_cases --check
	python3 tb/unit/gen_solve_vectors.py --check
	python3 tests/cases/front/gen_front.py
	git diff --exit-code --stat -- tests/cases/front

unit-test:
	bash tb/unit/run_front.sh
	bash tb/unit/run_solve.sh
	bash tb/unit/run_control.sh

bench:
	bash tb/run.sh

# The released levels keep their lock, design and bench checks. Their RTL
# is frozen, with coverage and mutants recorded at each release, so those
# run on the grade's level (flow/grade.mk), which builds the patched RTL.
function:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(BUILD) --out $(BUILD)/signoff/function

function-eco1: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(BUILD) --out $(BUILD)/signoff/function_eco1

# The ECO's level is not placed in CI, so its constraints are judged on
# the synthesized netlist of the patched RTL
early-eco1: $(ECO_SYNTH_NETLIST)
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) --early $(ECO_SYNTH_NETLIST) \
	    --out $(BUILD)/signoff/early_eco1

# CI
#
# The first steps lint every level's sources with its own models and check
# the model and the generated cases. Then two lanes run side by side, each
# with a build folder of its own, so that neither rewrites a content stamp
# that the other reads. The layout lane, in the build folder, takes release
# 3.2 through placement with its netlist, floorplan, macro and source
# checks, the function checks with coverage and mutants of its RTL (release
# 3.1's, run once), equivalence and the early check, and then release
# 3.1's lock and early check on its synthesized netlist, release 3.0's
# lock, design and bench and the early checks of releases 3.0, 1.3 and 1.2
# on their synthesized netlists (release 3.0's is release 1.3's). The
# checks lane, in $(CI_DIR)/checks, runs the unit benches, the lock, design
# and bench checks of releases 1.0 to 1.3 and the early checks of releases
# 1.0, 1.1 and 2.0 on their synthesized netlists. The third lane, in
# $(CI_DIR)/pivot, takes the sources of releases 3.3, 1.4 and 2.1 with
# their checks, the solve's unit benches on each, the lock, design and
# bench checks of their RTL, the model check and the bench cases of the
# pivot range with their failing runs on releases 3.2, 1.3 and 2.0, and
# the early checks on their synthesized netlists. Each lane logs to
# build/ci and counts its steps, and .ci/run calls make ci.
CI_FIRST_STEPS := lint-levels lint-levels-fails model-test cases-check
CI_LAYOUT_STEPS := wide-cts-place wide-cts-function wide-cts-netlist-check-fails wide-cts-floorplan-check \
    wide-cts-floorplan-check-fails wide-cts-macro-check-fails wide-sources-check-fails wide-cts-equiv wide-cts-early \
    lock-wide early-wide-synth function-compact early-compact-synth early-eco2 early-lp-synth
CI_CHECK_STEPS := unit-test eco-unit-test lp-unit-test eco2-unit-test wide-unit-test function function-eco1 \
    function-1229mhz function-lp function-eco2 early-synth early-eco1 early-1229mhz
CI_PIVOT_STEPS := eco3-sources-check eco3-sources-check-fails eco3-unit-test eco3-model-check eco3-model-check-fails eco3-cases-check \
    eco3-pivot-bench eco3-pivot-bench-fails function-eco3 early-eco3 \
    eco4-sources-check eco4-sources-check-fails eco4-unit-test eco4-model-check eco4-model-check-fails eco4-cases-check \
    eco4-pivot-bench eco4-pivot-bench-fails function-eco4 early-eco4 \
    grade-pivot-sources-check grade-pivot-sources-check-fails grade-pivot-unit-test grade-pivot-model-check \
    grade-pivot-model-check-fails grade-pivot-cases-check grade-pivot-pivot-bench grade-pivot-pivot-bench-fails \
    function-1229mhz-pivot early-1229mhz-pivot
CI_DIR := $(BUILD)/ci
CI_CHECKS_BUILD := $(CI_DIR)/checks
CI_PIVOT_BUILD := $(CI_DIR)/pivot
# The first two lanes' sign-off runs take six cores of the machine each,
# and the third lane's three
CI_SIGNOFF_CORES := 6
CI_PIVOT_SIGNOFF_CORES := 3

define ci_lane
	passed=0; failed=0; \
	for step in $(1); do \
	    echo "== $$step $$(date -u +%T)"; \
	    if $(MAKE) --no-print-directory SIGNOFF_CORES=$(or $(4),$(CI_SIGNOFF_CORES)) $(3) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_DIR)/$(2).count
endef

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(call ci_lane,$(CI_FIRST_STEPS),first)
	@( $(call ci_lane,$(CI_LAYOUT_STEPS),layout) ) > $(CI_DIR)/layout.log 2>&1 & \
	( $(call ci_lane,$(CI_CHECK_STEPS),checks,BUILD=$(CI_CHECKS_BUILD)) ) > $(CI_DIR)/checks.log 2>&1 & \
	( $(call ci_lane,$(CI_PIVOT_STEPS),pivot,BUILD=$(CI_PIVOT_BUILD),$(CI_PIVOT_SIGNOFF_CORES)) ) > $(CI_DIR)/pivot.log 2>&1 & \
	wait
	@for lane in layout checks pivot; do echo "==== lane $$lane"; cat $(CI_DIR)/$$lane.log; done
	@passed=0; failed=0; \
	for lane in first layout checks pivot; do \
	    test -s $(CI_DIR)/$$lane.count || { echo "ci: lane $$lane gave no count"; exit 1; }; \
	    read lane_passed lane_failed < $(CI_DIR)/$$lane.count; \
	    passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	grep -h '^== .* FAILED$$' $(CI_DIR)/layout.log $(CI_DIR)/checks.log $(CI_DIR)/pivot.log || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Releases 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 3.1, 3.2 and 3.3 as recorded
#
# Each rebuilds from its own scripts with the same final DEF and GDS,
# byte for byte. The second target checks a copy whose ECO DEF has one
# cell moved by a database unit, and passes only if the check fails.

RELEASE_DIGESTS := eco/release_1_0.sha256 eco/release_1_1.sha256 eco/release_2_0.sha256 eco/release_1_2.sha256 \
    eco/release_1_3.sha256 eco/release_3_0.sha256 eco/release_3_1.sha256 eco/release_3_2.sha256 eco/release_3_3.sha256
release_digests_check = (cd $(1) && sha256sum --check --strict $(addprefix $(CURDIR)/,$(RELEASE_DIGESTS))) \
    || { echo "releases: the final DEF or GDS in $(1) differs from the recorded release"; exit 1; }

.PHONY: release-digests release-digests-fails

release-digests: $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) grade-final lp-final eco2-final \
    compact-final wide-final wide-cts-final eco3-final
	$(call release_digests_check,$(BUILD))

release-digests-fails: $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) grade-final lp-final eco2-final \
    compact-final wide-final wide-cts-final eco3-final
	rm -rf $(BUILD)/release_digests_fails
	mkdir -p $(BUILD)/release_digests_fails/final $(BUILD)/release_digests_fails/eco1/final \
	    $(BUILD)/release_digests_fails/grade_1229mhz/final $(BUILD)/release_digests_fails/lp/final \
	    $(BUILD)/release_digests_fails/eco2/final $(BUILD)/release_digests_fails/compact/final \
	    $(BUILD)/release_digests_fails/wide/final $(BUILD)/release_digests_fails/wide_cts/final \
	    $(BUILD)/release_digests_fails/eco3/final
	cp $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS) $(BUILD)/release_digests_fails/final/
	cp $(ECO_FINAL_GDS) $(BUILD)/release_digests_fails/eco1/final/
	cp $(GRADE_DIR)/final/$(TOP).def $(GRADE_DIR)/final/$(TOP).gds $(BUILD)/release_digests_fails/grade_1229mhz/final/
	cp $(LP_DIR)/final/$(TOP).def $(LP_DIR)/final/$(TOP).gds $(BUILD)/release_digests_fails/lp/final/
	cp $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) $(BUILD)/release_digests_fails/eco2/final/
	cp $(COMPACT_DIR)/final/$(TOP).def $(COMPACT_DIR)/final/$(TOP).gds $(BUILD)/release_digests_fails/compact/final/
	cp $(WIDE_DIR)/final/$(TOP).def $(WIDE_DIR)/final/$(TOP).gds $(BUILD)/release_digests_fails/wide/final/
	cp $(WIDE_CTS_DIR)/final/$(TOP).def $(WIDE_CTS_DIR)/final/$(TOP).gds $(BUILD)/release_digests_fails/wide_cts/final/
	cp $(ECO3_FINAL_DEF) $(ECO3_FINAL_GDS) $(BUILD)/release_digests_fails/eco3/final/
	python3 tests/cases/checks/def_nudge.py $(ECO_FINAL_DEF) $(BUILD)/release_digests_fails/eco1/final/$(TOP).def
	( $(call release_digests_check,$(BUILD)/release_digests_fails) ) > $(BUILD)/release_digests_fails/check.log 2>&1; \
	    status=$$?; cat $(BUILD)/release_digests_fails/check.log; \
	    test $$status -ne 0 && grep -q 'eco1/final/$(TOP).def: FAILED' $(BUILD)/release_digests_fails/check.log

# Sign-off: release 1.0's layout to GDS, ECO 1 on it, the 1228.8 MHz grade,
# release 1.2 and ECO 2 on it, releases 3.0, 3.1 and 3.2, ECO 3 on release
# 3.2, the sign-off command on all nine levels, then the project's own
# checks on the nine
# blocks with the scan check's failing copy on a used spare, release 1.2's
# assertion and port-trace steps and ECO 2's, ECO 2's faulty copies,
# release 3.0's source, floorplan and outline checks, release 3.1's source,
# floorplan and macro checks and its comparison with release 3.0, and
# release 3.2's netlist, floorplan and macro checks, and ECO 3's start,
# plan, frozen, source, model and bench-case checks with their failing
# copies, its own checks and its gate-level pivot runs, and last releases
# 1.4 and 2.1 (make signoff-eco4 and signoff-grade-pivot below).
# It stops at the first that fails; SIGNOFF OPEN (every failure listed in
# signoff/pending) goes on.

signoff: final layout-reports eco-final eco-reports eco-frozen-check release-digests release-digests-fails \
    grade-layout-reports lp-layout-reports eco2-start-check eco2-start-check-fails eco2-final eco2-reports \
    eco2-frozen-check eco2-frozen-check-fails compact-final compact-layout-reports wide-final wide-layout-reports \
    wide-cts-final wide-cts-layout-reports eco3-start-check eco3-start-check-fails eco3-final eco3-reports \
    eco3-frozen-check eco3-frozen-check-fails
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/whole $(SIGNOFF_ARGS)
	signoff run signoff/$(TOP)_eco1.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco1 $(SIGNOFF_ARGS)
	signoff run signoff/$(GRADE_NAME).toml -D build=$(GRADE_DIR) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/grade_1229mhz $(SIGNOFF_ARGS)
	signoff run signoff/$(LP_NAME).toml -D build=$(LP_DIR) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lp $(SIGNOFF_ARGS)
	signoff run signoff/$(TOP)_eco2.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco2 $(SIGNOFF_ARGS)
	signoff run signoff/$(COMPACT_NAME).toml -D build=$(COMPACT_DIR) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/compact $(SIGNOFF_ARGS)
	signoff run signoff/$(WIDE_NAME).toml -D build=$(WIDE_DIR) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/wide $(SIGNOFF_ARGS)
	signoff run signoff/$(WIDE_CTS_NAME).toml -D build=$(WIDE_CTS_DIR) -D sources=$(WIDE_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/wide_cts $(SIGNOFF_ARGS)
	signoff run signoff/$(ECO3_NAME).toml -D build=$(ECO3_DIR) -D start=$(WIDE_CTS_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/eco3 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-eco1
	$(MAKE) --no-print-directory grade-own-checks
	$(MAKE) --no-print-directory lp-own-checks
	$(MAKE) --no-print-directory own-checks-eco2
	$(MAKE) --no-print-directory eco2-check-scan-fails
	$(MAKE) --no-print-directory eco2-def-test
	$(MAKE) --no-print-directory lp-assertions-fire
	$(MAKE) --no-print-directory port-trace
	$(MAKE) --no-print-directory port-trace-fails
	$(MAKE) --no-print-directory eco2-port-trace
	$(MAKE) --no-print-directory eco2-port-trace-fails
	$(MAKE) --no-print-directory eco2-faults
	$(MAKE) --no-print-directory eco2-unit-faults
	$(MAKE) --no-print-directory compact-own-checks
	$(MAKE) --no-print-directory compact-sources-check-fails
	$(MAKE) --no-print-directory compact-floorplan-check
	$(MAKE) --no-print-directory compact-floorplan-check-fails
	$(MAKE) --no-print-directory compact-outline-check-fails
	$(MAKE) --no-print-directory wide-own-checks
	$(MAKE) --no-print-directory wide-sources-check
	$(MAKE) --no-print-directory wide-sources-check-fails
	$(MAKE) --no-print-directory wide-floorplan-check
	$(MAKE) --no-print-directory wide-floorplan-check-fails
	$(MAKE) --no-print-directory wide-macro-check-fails
	$(MAKE) --no-print-directory wide-compare
	$(MAKE) --no-print-directory wide-compare-fails
	$(MAKE) --no-print-directory wide-cts-own-checks
	$(MAKE) --no-print-directory wide-cts-netlist-check-fails
	$(MAKE) --no-print-directory wide-cts-floorplan-check
	$(MAKE) --no-print-directory wide-cts-floorplan-check-fails
	$(MAKE) --no-print-directory wide-cts-macro-check-fails
	$(MAKE) --no-print-directory own-checks-eco3
	$(MAKE) --no-print-directory eco3-plan-fails
	$(MAKE) --no-print-directory eco3-sources-check
	$(MAKE) --no-print-directory eco3-sources-check-fails
	$(MAKE) --no-print-directory eco3-unit-test
	$(MAKE) --no-print-directory eco3-model-check
	$(MAKE) --no-print-directory eco3-model-check-fails
	$(MAKE) --no-print-directory eco3-cases-check
	$(MAKE) --no-print-directory eco3-pivot-bench
	$(MAKE) --no-print-directory eco3-pivot-bench-fails
	$(MAKE) --no-print-directory eco3-pivot-gates
	$(MAKE) --no-print-directory eco3-pivot-gates-fails
	$(MAKE) --no-print-directory signoff-eco4
	$(MAKE) --no-print-directory signoff-grade-pivot

# Releases 1.4 and 2.1, each a level of its own beside the nine: ECO 4 on
# release 1.3's block, with its start, plan, frozen, source, model and
# pivot-case checks and their failing copies, and release 2.1 laid out
# afresh, with its source, model and pivot-case checks. Each runs the
# sign-off command on its level, then the project's own checks on its
# block and the pivot runs gate by gate. make signoff-pivot runs both
# after the check of the nine earlier releases' digests, which builds
# them.

.PHONY: signoff-eco4 signoff-grade-pivot signoff-pivot

signoff-eco4: eco4-start-check eco4-start-check-fails eco4-final eco4-reports eco4-frozen-check eco4-frozen-check-fails
	signoff run signoff/$(ECO4_NAME).toml -D build=$(ECO4_DIR) -D start=$(ECO2_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/eco4 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-eco4
	$(MAKE) --no-print-directory eco4-plan-fails
	$(MAKE) --no-print-directory eco4-sources-check
	$(MAKE) --no-print-directory eco4-sources-check-fails
	$(MAKE) --no-print-directory eco4-unit-test
	$(MAKE) --no-print-directory eco4-model-check
	$(MAKE) --no-print-directory eco4-model-check-fails
	$(MAKE) --no-print-directory eco4-cases-check
	$(MAKE) --no-print-directory eco4-pivot-bench
	$(MAKE) --no-print-directory eco4-pivot-bench-fails
	$(MAKE) --no-print-directory eco4-pivot-gates
	$(MAKE) --no-print-directory eco4-pivot-gates-fails

signoff-grade-pivot: grade-pivot-final grade-pivot-layout-reports
	signoff run signoff/$(GRADE_PIVOT_NAME).toml -D build=$(GRADE_PIVOT_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/grade_pivot $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory grade-pivot-own-checks
	$(MAKE) --no-print-directory grade-pivot-sources-check
	$(MAKE) --no-print-directory grade-pivot-sources-check-fails
	$(MAKE) --no-print-directory grade-pivot-unit-test
	$(MAKE) --no-print-directory grade-pivot-model-check
	$(MAKE) --no-print-directory grade-pivot-model-check-fails
	$(MAKE) --no-print-directory grade-pivot-cases-check
	$(MAKE) --no-print-directory grade-pivot-pivot-bench
	$(MAKE) --no-print-directory grade-pivot-pivot-bench-fails
	$(MAKE) --no-print-directory grade-pivot-pivot-gates
	$(MAKE) --no-print-directory grade-pivot-pivot-gates-fails

signoff-pivot: release-digests release-digests-fails
	$(MAKE) --no-print-directory signoff-eco4
	$(MAKE) --no-print-directory signoff-grade-pivot

FORCE:

include tools/tools.mk

# The project's own sign-off checks
-include scripts/checks.mk
