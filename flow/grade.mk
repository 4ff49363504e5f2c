# The 1228.8 MHz speed grade, included by the top-level Makefile
#
# The grade is release 1.1's RTL (the ECO's patched copy of the sources)
# laid out afresh at a core period of 813.8 ps. It runs the top Makefile
# again with its own build folder, design file and settings, so every
# stage from synthesis to the final GDS is the release's own, fed with
# the grade's period. Release 1.0 and ECO 1 are not touched.

ifndef LEVEL_AFRESH

GRADE_NAME := $(TOP)_1229mhz
GRADE_DIR := $(BUILD)/grade_1229mhz
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_PS := 813.8
GRADE_PERIOD_NS := 0.8138

# Closure settings of the grade
#
# Synthesis maps logic to RVT and LVT and the flops to RVT, and the
# layout's repairs size and buffer with RVT and LVT cells, as for release
# 1.0. Those met the period at global route (record grade_closure), so
# neither SLVT in repair (LAYOUT_REPAIR_SLVT=1) nor faster flops are used.
# Leakage recovery is the grade's own stage, which swaps to RVT first and
# then from SLVT to LVT.
GRADE_SYNTH_VTS := RVT LVT
GRADE_SYNTH_FLOP_VTS := RVT

# The die-edge pins are placed as in release 1.0's floorplan, so the grade
# needs that floorplan first.
GRADE_MAKE = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT_REPAIR_SLVT=0 LAYOUT_PIN_DEF=$(LAYOUT_FLOORPLAN) \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) \
    SYNTH_VTS='$(GRADE_SYNTH_VTS)' SYNTH_FLOP_VTS='$(GRADE_SYNTH_FLOP_VTS)' \
    LAYOUT_RECOVER=grade_recover SIGNOFF_CONFIG=signoff/$(GRADE_NAME).toml \
    XSTATE_ARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-design grade-signoff grade-own-checks grade-function grade-early grade-bench

# Design file: the ECO's, with clk at the grade's period

$(GRADE_DIR)/design.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) scripts/grade_design.py,$(GRADE_PERIOD_NS))

$(GRADE_DESIGN): $(GRADE_DIR)/design.sha256
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock clk=$(GRADE_PERIOD_NS) > $@.new
	mv $@.new $@

grade-design: $(GRADE_DESIGN)

# What every run of the grade starts from
GRADE_START := $(GRADE_DESIGN) $(LAYOUT_FLOORPLAN)

# Any stage of the top Makefile, run for the grade: make grade-place,
# grade-final, grade-equiv, grade-layout-reports and so on
grade-%: $(GRADE_START) FORCE
	$(GRADE_MAKE) $*

# Read-only timing of release 1.1's routed block at the grade's period,
# with Vt swaps tried in the session (record grade_scratch_timing)
GRADE_SCRATCH_DIR := $(GRADE_DIR)/scratch_timing

.PHONY: grade-scratch-timing
grade-scratch-timing: $(ECO_FINAL_DEF)
	mkdir -p $(GRADE_SCRATCH_DIR)
	LAYOUT_RESULTS=$(ECO_LAYOUT_DIR) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SCRATCH_DIR=$(GRADE_SCRATCH_DIR) \
	    $(PNR) -exit flow/grade_scratch_timing.tcl > $(GRADE_SCRATCH_DIR)/grade_scratch_timing.log 2>&1 \
	    || { tail -n 30 $(GRADE_SCRATCH_DIR)/grade_scratch_timing.log; exit 1; }
	cat $(GRADE_SCRATCH_DIR)/steps.txt

# The bench at the grade's clocks, outside sign-off
grade-bench: $(GRADE_DESIGN)
	BENCH_DESIGN=$(GRADE_DESIGN) BENCH_BUILD=$(GRADE_DIR)/tb BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) bash tb/run.sh

# Ring refill window at release 1.1's and the grade's clock ratios (record
# grade_bench). A probe bound into the bench counts the ring_clk edges from
# each ring release to the next status load, in every run.
GRADE_REFILL_DIR := $(GRADE_DIR)/refill
GRADE_REFILL_CLOCKS := 1.0/4.99 1.0/5.0 $(GRADE_PERIOD_NS)/4.99 $(GRADE_PERIOD_NS)/5.0

.PHONY: grade-refill-window
grade-refill-window: $(ECO_DESIGN)
	mkdir -p $(GRADE_REFILL_DIR)
	python3 scripts/grade_design.py $(ECO_DESIGN) --bench-file tb/probe/refill_probe.sv > $(GRADE_REFILL_DIR)/design.json
	for clocks in $(GRADE_REFILL_CLOCKS); do \
	    core=$${clocks%/*}; ring=$${clocks#*/}; folder=$(GRADE_REFILL_DIR)/$${core}_$${ring}; \
	    BENCH_DESIGN=$(GRADE_REFILL_DIR)/design.json BENCH_BUILD=$$folder BENCH_PERIOD_NS=$$core \
	        BENCH_RING_PERIOD_NS=$$ring bash tb/run.sh > $$folder.log 2>&1 || { tail -n 20 $$folder.log; exit 1; }; \
	    lines=$$(cat $$folder/logs/*.log | grep -c '^REFILL'); \
	    test "$$lines" -eq 22 || { echo "$$folder: $$lines probe lines, 22 expected"; exit 1; }; \
	    echo "clk $$core ns, ring_clk $$ring ns:"; grep -h '^REFILL' $$folder/logs/reset_ring.log; \
	done

# The project's own checks on the grade's final block, the four-state
# reset at the grade's clock
grade-own-checks: $(GRADE_START)
	$(GRADE_MAKE) own-checks

# Hand-off views of the grade, with its LEF held to release 1.1's. make
# handoff builds both releases' views.
.PHONY: grade-handoff
grade-handoff: $(GRADE_START) $(HANDOFF_LEF)
	$(GRADE_MAKE) handoff

handoff: grade-handoff

# Constraints and taps on the grade's placed DEF
grade-early: $(GRADE_START)
	$(GRADE_MAKE) place
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_DIR) \
	    --early $(GRADE_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_1229mhz

# The function checks of sign-off at the grade's clocks, with coverage and
# mutants of the patched RTL. The goals include the die area, which the
# placement check measures, so the placed DEF is judged as well.
grade-function: $(GRADE_START)
	$(GRADE_MAKE) place
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_DIR) \
	    -D def_file=layout/6_detail_place.def --only lock,design,bench,coverage,mutants,placement,goals \
	    --out $(BUILD)/signoff/function_1229mhz

# Release 2.0 is released, so CI keeps its lock, design and bench checks
# and judges its constraints on the synthesized netlist
.PHONY: function-1229mhz early-1229mhz
function-1229mhz: $(GRADE_DESIGN)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(GRADE_DIR) --out $(BUILD)/signoff/function_1229mhz_released

early-1229mhz: $(GRADE_START)
	$(GRADE_MAKE) synth
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_DIR) \
	    --early $(GRADE_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/early_1229mhz_synth

# Vt mix and SS leakage of the closed block and after each recovery pass
GRADE_RECOVERY_NETLISTS := 9_closed 9_recover_rvt 9_recover

.PHONY: grade-vt-passes
grade-vt-passes: $(GRADE_START)
	$(GRADE_MAKE) recover
	for netlist in $(GRADE_RECOVERY_NETLISTS); do \
	    $(VT_CHECK) $(GRADE_DIR)/layout/$$netlist.v > $(GRADE_DIR)/layout/reports/vt_$$netlist.txt \
	        || { cat $(GRADE_DIR)/layout/reports/vt_$$netlist.txt; exit 1; }; \
	    echo "$$netlist: $$(tail -n 1 $(GRADE_DIR)/layout/reports/vt_$$netlist.txt)"; \
	done

# Sign-off of the grade's final block
grade-signoff: $(GRADE_START)
	$(GRADE_MAKE) final layout-reports
	signoff run signoff/$(GRADE_NAME).toml -D build=$(GRADE_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/grade_1229mhz $(SIGNOFF_ARGS)

endif
