# The 1228.8 MHz speed grade, included by the top-level Makefile
#
# The grade is release 1.1's RTL (the ECO's patched copy of the sources)
# laid out afresh at a core period of 813.8 ps. It runs the top Makefile
# again with its own build folder, design file and settings, so every
# stage from synthesis to the final GDS is the release's own, fed with
# the grade's period. Release 1.0 and ECO 1 are not touched.

ifndef GRADE_LEVEL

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

GRADE_MAKE = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT_REPAIR_SLVT=0 \
    $(MAKE) --no-print-directory GRADE_LEVEL=1 RELEASE_BUILD=$(BUILD) BUILD=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) \
    SYNTH_VTS='$(GRADE_SYNTH_VTS)' SYNTH_FLOP_VTS='$(GRADE_SYNTH_FLOP_VTS)' \
    LAYOUT_RECOVER=grade_recover SIGNOFF_CONFIG=signoff/$(GRADE_NAME).toml

.PHONY: grade-design grade-signoff grade-own-checks grade-function grade-early

# Design file: the ECO's, with clk at the grade's period

$(GRADE_DIR)/design.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) scripts/grade_design.py,$(GRADE_PERIOD_NS))

$(GRADE_DESIGN): $(GRADE_DIR)/design.sha256
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock clk=$(GRADE_PERIOD_NS) > $@.new
	mv $@.new $@

grade-design: $(GRADE_DESIGN)

# Any stage of the top Makefile, run for the grade: make grade-place,
# grade-final, grade-equiv, grade-layout-reports and so on
grade-%: $(GRADE_DESIGN) FORCE
	$(GRADE_MAKE) $*

# Constraints and taps on the grade's placed DEF
grade-early: $(GRADE_DESIGN)
	$(GRADE_MAKE) place
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_DIR) \
	    --early $(GRADE_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_1229mhz

# The function checks of sign-off on the grade's design file, the bench at
# the grade's clocks among them
grade-function: $(GRADE_DESIGN)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(GRADE_DIR) \
	    --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_1229mhz

# Sign-off of the grade's final block
grade-signoff: $(GRADE_DESIGN)
	$(GRADE_MAKE) final layout-reports
	signoff run signoff/$(GRADE_NAME).toml -D build=$(GRADE_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/grade_1229mhz $(SIGNOFF_ARGS)

endif
